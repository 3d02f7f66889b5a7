source $::env(WSS_FLOW)/vt.tcl
set report_file $::env(REPORTS_DIR)/place_summary.rpt
set report [open $report_file w]

# timing at the slow corner, with uncertainty and derates from the SDC
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]
puts $report [format "worst setup slack (%s)  %.1f ps" $corner [worst_slack -max -corner $corner]]
puts $report [format "total negative slack    %.1f ps" [total_negative_slack -max -corner $corner]]
puts $report [format "worst hold slack (%s)   %.1f ps" $fast [worst_slack -min -corner $fast]]

puts $report "\nworst setup paths (slack ps, logic depth, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack -corner $corner] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  puts $report [format "  %8.1f  %3d  %s -> %s" [get_property $path_end slack] \
    [expr {max([llength $cells] - 2, 0)}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "\ncore %.1f x %.1f um, %.0f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts $report [format "cells %d, %.1f um2 with taps; macros %.1f um2" $cells $cell_area $macro_area]
puts $report [format "utilization (cells, taps and macros over the core) %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
lassign [vt_share] total slvt
puts $report [format "SLVT cells %.1f%%" [expr {100.0 * [llength $slvt] / $total}]]
close $report
puts [exec cat $report_file]

# picture of the placed block, without the grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(WORK_HOME)/abacus_wss_placed.png
