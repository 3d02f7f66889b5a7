# Hold repair by endpoint class. Where repair had left them within 10 ps of the margin, scan links (a register output
# to the next register's SI) lost at most 5.3 ps from global route to extraction in release-3, other register and
# port ends at most 7.6 ps in release-9, and SRAM inputs up to 19.0 ps, so each class takes a margin of its own
# (doc/plan.rst, Hold repair). The SI checks are switched off while the functional ends are repaired, then every
# end is repaired to the scan margin.
#
# repair_timing takes one margin, so the SRAM inputs get theirs as a hold uncertainty on the macros' clock pins for
# the first pass. A pin's uncertainty replaces the clock's for the checks at that pin, so it is the SDC's hold
# uncertainty plus the difference of the two margins, and it is removed again before the second pass.
proc repair_hold {} {
  set scan_cells [get_lib_cells */SDF*]
  set margin $::env(HOLD_SLACK_MARGIN)

  set sdc [open $::env(WSS_SDC_FILE)]
  set found [regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $sdc] -> uncertainty]
  close $sdc
  if {!$found} {
    error "hold: no hold uncertainty in $::env(WSS_SDC_FILE)"
  }
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] \
    -filter "name == clk || name == wclk || name == rclk"]
  if {[llength $sram_clock_pins] != 12} {
    error "hold: [llength $sram_clock_pins] SRAM clock pins found, 12 expected"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::env(WSS_HOLD_MARGIN_SRAM) - $margin}] $sram_clock_pins

  set_disable_timing -from CLK -to SI $scan_cells
  repair_timing_helper -hold
  unset_disable_timing -from CLK -to SI $scan_cells
  unset_clock_uncertainty -hold $sram_clock_pins

  set ::env(HOLD_SLACK_MARGIN) $::env(WSS_HOLD_MARGIN_SCAN)
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $margin
}
