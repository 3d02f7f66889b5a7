foreach file $::env(WSS_SETTINGS) {
  source $file
}
read_db $::env(WSS_ODB)
set block [ord::get_db_block]

set failures 0
proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# routing layers
verdict routing_layers [expr {$settings(MIN_ROUTING_LAYER) in {M1 M2} && $settings(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal layers $settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER), expected M1 or M2 to M7"

# starting utilization: synthesized cells and macros over the core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $settings(RESULTS_DIR)/1_synth.odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $synth_area / [box_area $core]}]
verdict utilization [expr {abs($utilization - $settings(WSS_START_UTILIZATION)) <= 1.0}] \
  [format "%.1f%% of the core at the floorplan, target %s%%" $utilization $settings(WSS_START_UTILIZATION)]

# outline
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - 1.4) <= 0.01}] \
  [format "%.2f x %.2f um, width %.3f times the height, long edges north and south" $die_width $die_height $ratio]

# macros: keep-outs, orientation and bands
set halo [ord::microns_to_dbu $settings(WSS_MACRO_HALO)]
set srams {}
set banks {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  if {$master eq "fakeram_256x64"} {
    regexp {g_pool\\?\[(\d+)\\?\]} [$inst getName] -> pool
    lappend srams [list $pool $inst]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend banks [list [$box xMin] $inst]
  }
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      set example " ([$inst getName] beside $name)"
    }
  }
}
verdict keepouts [expr {$intruders == 0 && [llength $keepouts] == 10}] \
  "[llength $keepouts] macros, $intruders cells inside a $settings(WSS_MACRO_HALO) um halo$example"

set core_eighth [expr {[$core dx] / 8.0}]
set wrong {}
foreach entry $srams {
  lassign $entry pool inst
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$core xMin]}]
  set x1 [expr {[$box xMax] - [$core xMin]}]
  if {[$inst getOrient] ne "R0" || $x0 < $pool * $core_eighth || $x1 > ($pool + 1) * $core_eighth} {
    lappend wrong "pool $pool [$inst getOrient]"
  }
}
verdict sram_row [expr {[llength $srams] == 8 && ![llength $wrong]}] \
  "[llength $srams] deque SRAMs, R0 with pins west, one per eighth in pool order [join $wrong {, }]"

set banks [lsort -integer -index 0 $banks]
set facing 0
if {[llength $banks] == 2} {
  set west [lindex $banks 0 1]
  set east [lindex $banks 1 1]
  set flush [expr {[$core yMax] - [[$west getBBox] yMax] < [ord::microns_to_dbu 0.3]
                && [$core yMax] - [[$east getBBox] yMax] < [ord::microns_to_dbu 0.3]}]
  set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $flush}]
}
verdict counter_banks $facing "two banks flush with the north core edge, pins facing each other"

# pins
set eighth [expr {[$die dx] / 8.0}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set disp_ranges {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edge [edge_of $bterm]
  switch -glob $name {
    sub_*  { set ok [expr {$edge eq "north" && $x < $middle_x}] }
    cpl*   { set ok [expr {$edge eq "north" && $x > $middle_x}] }
    disp_* {
      set ok [expr {$edge eq "south"}]
      regexp {\[(\d+)\]} $name -> bit
      set cluster [expr {[string match disp_data* $name] ? $bit / 64 : $bit}]
      set ok [expr {$ok && $x >= $cluster * $eighth && $x <= ($cluster + 1) * $eighth}]
    }
    axi_* - scan_* - test_mode { set ok [expr {$edge eq "west"}] }
    clk_* - rst_* { set ok [expr {$edge eq "west" && abs($y - $middle_y) < [$die dy] / 6.0}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "$signal_pins signal pins; misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {, }] : {none}}]"

# scan chains, traced through buffers from each scan_in to its scan_out
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set first_stages {}
foreach bterm [$block getBTerms] {
  if {![string match rst_*_n [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend first_stages [$inst getName]
      }
    }
  }
}

set chain_count $settings(WSS_SCAN_CHAINS)
set lengths [dict create]
set problems {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set loads [loads_through_buffers [$bterm getNet]]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $index breaks after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends at [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    set last [$flop getName]
    incr length
    lappend clocks [clock_port [$flop findITerm CLK]]
    set loads [loads_through_buffers [[$flop findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend problems "chain $index mixes clocks [join $clocks {, }]"
  }
  if {$last in $first_stages} {
    lappend problems "chain $index ends on the synchronizer stage $last"
  }
  dict lappend lengths [lindex $clocks 0] $length
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set balance {}
dict for {clock values} $lengths {
  set mean [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
  set longest [tcl::mathfunc::max {*}$values]
  if {$longest > 1.1 * $mean} {
    lappend problems [format "%s: longest chain %d over 110%% of the mean %.0f" $clock $longest $mean]
  }
  lappend balance [format "%s %d chains, longest %d, mean %.0f" $clock [llength $values] $longest $mean]
}
if {[dict exists $lengths clk_cfg] && [llength [dict get $lengths clk_cfg]] != $settings(WSS_SCAN_CFG_CHAINS)} {
  lappend problems "[llength [dict get $lengths clk_cfg]] clk_cfg chains, expected $settings(WSS_SCAN_CFG_CHAINS)"
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops on chains"
}
verdict scan_chains [expr {![llength $problems]}] \
  "[join $balance {; }][expr {[llength $problems] ? "; [join [lrange $problems 0 4] {; }]" : ""}]"

puts [expr {$failures ? "check_floorplan: $failures item(s) failed" : "check_floorplan: all items passed"}]
exit [expr {$failures ? 1 : 0}]
