# Hold repair by endpoint class. Where repair had left them within 10 ps of the margin, scan links (a register output
# to the next register's SI) lost at most 5.3 ps from global route to extraction in release-3 and functional ends up
# to 13.4 ps, so the scan links take a smaller margin of their own (doc/plan.rst, Hold repair). The SI checks are
# switched off while the functional ends are repaired, then every end is repaired to the scan margin.
proc repair_hold {} {
  set scan_cells [get_lib_cells */SDF*]
  set margin $::env(HOLD_SLACK_MARGIN)
  set_disable_timing -from CLK -to SI $scan_cells
  repair_timing_helper -hold
  unset_disable_timing -from CLK -to SI $scan_cells
  set ::env(HOLD_SLACK_MARGIN) $::env(WSS_HOLD_MARGIN_SCAN)
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $margin
}
