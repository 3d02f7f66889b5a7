source $::env(WSS_FLOW)/vt.tcl

# A stage's figures at the slow corner for setup and the fast corner for hold, with the SDC's uncertainty and
# derates, the worst paths with their logic depth, and the area.
proc stage_summary {stage parasitics} {
  estimate_parasitics -$parasitics
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) 1]
  set report_file $::env(REPORTS_DIR)/${stage}_summary.rpt
  set report [open $report_file w]
  puts $report [format "worst setup slack (%s)  %.1f ps" $slow [worst_slack -max -corner $slow]]
  puts $report [format "total negative slack    %.1f ps" [total_negative_slack -max -corner $slow]]
  puts $report [format "worst hold slack (%s)   %.1f ps" $fast [worst_slack -min -corner $fast]]

  puts $report "\nworst setup paths (slack ps, logic depth, start, end)"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner $slow] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lindex $cells end] ne $cell} {
        lappend cells $cell
      }
    }
    puts $report [format "  %8.1f  %3d  %s -> %s" [get_property $path_end slack] [expr {max([llength $cells] - 2, 0)}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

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
}
