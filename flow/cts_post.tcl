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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

source $::env(WSS_FLOW)/cts_leaves.tcl

# Each SRAM clock pin joins the register tree at the nearest leaf, on a buffer of its own beside that leaf's
# driver. The two clock pins of a bank load 50 fF, so on the register leaf itself they raised its slew to 65.1 ps
# at TT against the 60 ps limit (closure-1).
set macro_leaves [dict create]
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
    [$inst findITerm $pin_name] connect $root
    utl::warn FLW 962 "cts: $inst_name/$pin_name on the clock root [$root getName], no register leaf found"
    continue
  }
  set leaf_driver [driver_iterm $best]
  if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    [$inst findITerm $pin_name] connect $best
    utl::warn FLW 963 "cts: $inst_name/$pin_name on leaf [$best getName] itself, whose driver is no buffer"
    continue
  }
  set key [list $inst_name [$best getName]]
  if {![dict exists $macro_leaves $key]} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    set index [dict size $macro_leaves]
    set buffer [odb::dbInst_create $block [[$leaf_driver getInst] getMaster] clk_macro_leaf_$index]
    set net [odb::dbNet_create $block clk_macro_leaf_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    dict set macro_leaves $key $net
  }
  set net [dict get $macro_leaves $key]
  [$inst findITerm $pin_name] connect $net
  utl::info FLW 972 [format "cts: %s/%s on %s beside leaf %s, %.1f um from its driver" $inst_name $pin_name \
    [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(WSS_SDC_FILE)
estimate_parasitics -placement
source $::env(WSS_FLOW)/cts_balance.tcl

# Buffers at a clock pin, each inserted between the port and the net it drove.
proc buffer_clock_port {port_name master_name prefix count index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set port [$block findBTerm $port_name]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$pin_box xMax], [[$block getCoreArea] xMin])}]
  for {set n 0} {$n < $count} {incr n} {
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
  return $index
}

# The root buffer of clk_core sits near the middle of the core, about 100 um from the pin. A buffer at the pin drives
# that wire, so the port sees one input pin and the chip's driver no longer sets the tree's input slew (the port's
# BUFx2 gives about 140 ps there, and the estimate before routing about 180 ps).
set root_master [lindex $::env(CTS_BUF_LIST) end]
buffer_clock_port clk_core $root_master clk_core_input 1 0

# The two trees are built apart, and clk_cfg's is far shallower. Clock buffers ahead of its root bring its mean
# arrival up to clk_core's, so that the crossings at the control registers see no skew of the trees.
set slow [lindex $::env(CORNERS) 0]
proc delay_clk_cfg {count index} {
  return [buffer_clock_port clk_cfg [lindex $::env(CTS_BUF_LIST) 0] clk_cfg_delay $count $index]
}
set added 0
set step 0
set gap [expr {[mean_clock_arrival clk_core $slow] - [mean_clock_arrival clk_cfg $slow]}]
while {$gap > 12 && $added < 60} {
  set count [expr {$step > 0 ? max(1, int(0.5 * $gap / $step)) : 2}]
  set added [delay_clk_cfg $count $added]
  set new_gap [expr {[mean_clock_arrival clk_core $slow] - [mean_clock_arrival clk_cfg $slow]}]
  set step [expr {max(1.0, ($gap - $new_gap) / $count)}]
  set gap $new_gap
}
utl::info FLW 973 [format "cts: %d buffers ahead of the clk_cfg tree, means %.1f and %.1f ps" $added \
  [mean_clock_arrival clk_core $slow] [mean_clock_arrival clk_cfg $slow]]
source $::env(WSS_SDC_FILE)

source $::env(WSS_FLOW)/scan_restitch.tcl
estimate_parasitics -placement
repair_design_helper
report_clock_skew
puts [clock_spread clk_core $slow]
utl::info FLW 976 [format "cts: before repair, setup %.1f ps at %s, hold %.1f ps at %s, %d hold buffers" \
  [worst_slack -max -corner $slow] $slow [worst_slack -min -corner [lindex $::env(CORNERS) 1]] \
  [lindex $::env(CORNERS) 1] [hold_buffer_count]]

set ::env(SETUP_SLACK_MARGIN) $::env(WSS_SETUP_MARGIN_CTS)
repair_timing_helper -setup
source $::env(WSS_FLOW)/hold.tcl
unset_dont_use $::env(WSS_HOLD_CELLS)
repair_hold
set_dont_use $::env(WSS_HOLD_CELLS)

# A delay cell is slower than the setup slack of a few ends allows (the reset synchronizers' inputs), so those
# take buffers in a second pass.
repair_hold
limit_slvt $::env(WSS_SLVT_MAX_PERCENT)

detailed_placement
release_leaf_drivers
check_placement -verbose
report_clock_skew
stage_summary cts placement
