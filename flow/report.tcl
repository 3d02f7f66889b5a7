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
  set holds [hold_buffer_count]
  puts $report [format "hold buffers %d cells, %.1f%% of %d cells" $holds [expr {100.0 * $holds / max($cells, 1)}] $cells]
  puts $report [densest_bins 10]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $report [clock_spread clk_core $slow]
    puts $report [clock_leaf_reach $slow]
  }
  close $report
  puts [exec cat $report_file]
}

# Cells that hold repair inserted: the resizer names them hold<N>.
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Standard-cell area over free area in square bins of the core, macros and their halos taken out of the free area.
# Bins less than half free are left out. Gives the densest bin and the share of bins over 70%.
proc densest_bins {size_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set size [ord::microns_to_dbu $size_um]
  set columns [expr {int(ceil(double([$core dx]) / $size))}]
  set rows [expr {int(ceil(double([$core dy]) / $size))}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  array set used {}
  array set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set halo [ord::microns_to_dbu $::env(WSS_MACRO_HALO)]
      set bx0 [expr {[$box xMin] - $halo}]
      set by0 [expr {[$box yMin] - $halo}]
      set bx1 [expr {[$box xMax] + $halo}]
      set by1 [expr {[$box yMax] + $halo}]
      for {set c [expr {max(0, ($bx0 - $x0) / $size)}]} {$c < $columns && $x0 + $c * $size < $bx1} {incr c} {
        for {set r [expr {max(0, ($by0 - $y0) / $size)}]} {$r < $rows && $y0 + $r * $size < $by1} {incr r} {
          set ox [expr {min($bx1, $x0 + ($c + 1) * $size) - max($bx0, $x0 + $c * $size)}]
          set oy [expr {min($by1, $y0 + ($r + 1) * $size) - max($by0, $y0 + $r * $size)}]
          if {$ox > 0 && $oy > 0} {
            set blocked($c,$r) [expr {[info exists blocked($c,$r)] ? $blocked($c,$r) + double($ox) * $oy : double($ox) * $oy}]
          }
        }
      }
      continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} continue
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set c [expr {min($columns - 1, max(0, ($cx - $x0) / $size))}]
    set r [expr {min($rows - 1, max(0, ($cy - $y0) / $size))}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set used($c,$r) [expr {[info exists used($c,$r)] ? $used($c,$r) + $area : $area}]
  }
  set worst 0.0
  set worst_at ""
  set counted 0
  set over 0
  for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
      set bin_dx [expr {min($size, [$core xMax] - ($x0 + $c * $size))}]
      set bin_dy [expr {min($size, [$core yMax] - ($y0 + $r * $size))}]
      set free [expr {double($bin_dx) * $bin_dy - ([info exists blocked($c,$r)] ? $blocked($c,$r) : 0)}]
      if {$free < 0.5 * $size * $size} continue
      incr counted
      set density [expr {([info exists used($c,$r)] ? $used($c,$r) : 0) / $free}]
      if {$density > 0.7} {
        incr over
      }
      if {$density > $worst} {
        set worst $density
        set worst_at [format "%.0f, %.0f um" [ord::dbu_to_microns [expr {$x0 + $c * $size}]] \
          [ord::dbu_to_microns [expr {$y0 + $r * $size}]]]
      }
    }
  }
  return [format "densest %g x %g um bin %.1f%% at %s; %d of %d bins over 70%%" $size_um $size_um \
    [expr {100 * $worst}] $worst_at $over $counted]
}

# The first clock gate on the way from a register clock pin back to its clock port, through buffers and inverters,
# and the port: {gate port}, with an empty gate for a register on the free tree.
proc clock_source_of {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return [list $gate ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net "NULL"
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    } else {
      return [list $gate ""]
    }
  }
  return [list $gate ""]
}

proc clock_gate_of {iterm} {
  return [lindex [clock_source_of $iterm] 0]
}

# Insertion delay of a clock's registers at one corner, split into the free tree and the branches behind clock
# gates: mean, earliest and latest of each, and the spread of the gated branches' own means.
proc clock_spread {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set block [ord::get_db_block]
  set free {}
  set gated [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    set time [expr {[dict get $corners $corner] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set gate [clock_gate_of $iterm]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set all_gated [concat {*}[dict values $gated]]
  set lines [list "clock insertion delay of $clock at $corner (ps): group, registers, mean, earliest, latest"]
  foreach {label values} [list free $free gated $all_gated] {
    if {![llength $values]} {
      lappend lines [format "  %-6s %6d" $label 0]
      continue
    }
    lappend lines [format "  %-6s %6d %7.1f %7.1f %7.1f" $label [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set gate_means {}
  dict for {gate values} $gated {
    lappend gate_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  if {[llength $gate_means] && [llength $free]} {
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    lappend lines [format "  %d clock gates; their branch means span %.1f to %.1f ps, %.1f to %+.1f from the free mean" \
      [llength $gate_means] [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means] \
      [expr {[tcl::mathfunc::min {*}$gate_means] - $free_mean}] [expr {[tcl::mathfunc::max {*}$gate_means] - $free_mean}]]
    set all [concat $free $all_gated]
    lappend lines [format "  all registers: earliest %.1f, latest %.1f, spread %.1f ps" \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  return [join $lines "\n"]
}

# The clock leaves: nets of a clock with a register clock pin among their loads. Gives their count, the largest
# Manhattan distance from a leaf's driver to its farthest load, the leaves reaching past 20 um, and the largest slew
# at a register clock pin over the loaded corners (the slow one sets it) on the current parasitics.
proc clock_leaf_reach {corner} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 20]
  set leaves 0
  set over 0
  set reach_worst 0
  set slew_worst 0.0
  set slew_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![llength $registers]} continue
    incr leaves
    lassign [$driver getAvgXY] found dx dy
    set reach 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    set reach_worst [expr {max($reach_worst, $reach)}]
    if {$reach > $limit} {
      incr over
    }
    foreach iterm $registers {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
    }
  }
  return [format "clock leaves %d; farthest load %.1f um from its driver, %d leaves reach past 20 um; register clock slew at %s up to %.1f ps (%s)" \
    $leaves [ord::dbu_to_microns $reach_worst] $over $corner $slew_worst $slew_pin]
}
