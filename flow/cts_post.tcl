source $::env(WSS_FLOW)/report.tcl
set block [ord::get_db_block]

# the leaf nets of the tree below a clock net: nets that reach register clock pins
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set register_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend nets [$term getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr register_loads
      }
    }
    if {$register_loads} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# each SRAM clock pin joins the nearest leaf of the register tree that its clock net became
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set location [driver_location $leaf]
    if {$location eq ""} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  [$inst findITerm $pin_name] connect $best
  utl::info FLW 972 [format "cts: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(WSS_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
unset_dont_use $::env(WSS_HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(WSS_HOLD_CELLS)
limit_slvt $::env(WSS_SLVT_MAX_PERCENT)

detailed_placement
check_placement -verbose
report_clock_skew
stage_summary cts placement
