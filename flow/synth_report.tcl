set logic_cells 0
set logic_area 0.0
set cell_area 0.0
set buffers 0
set ties 0
set flops 0
set macros 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match BUF* $name]} {
    incr buffers
  } elseif {[string match TIE* $name]} {
    incr ties
  } else {
    if {[string match DFF* $name]} {
      incr flops
    }
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
  }
}

set report [open $::env(REPORTS_DIR)/synth_cells.rpt w]
puts $report [format "synthesized cells (buffers and ties aside) %d" $logic_cells]
puts $report [format "synthesized cell area (um2)              %.1f" $logic_area]
puts $report [format "flip-flops                               %d" $flops]
puts $report [format "buffers                                  %d" $buffers]
puts $report [format "ties                                     %d" $ties]
puts $report [format "all standard cells (um2)                 %.1f" $cell_area]
puts $report [format "macros                                   %d (%.1f um2)" $macros $macro_area]
close $report
