source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(WSS_FLOW)/vt.tcl
source $::env(WSS_FLOW)/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# outline, pin and obstruction shapes of a master; a swap between equal footprints keeps every wire legal
proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    lappend shapes [list OBS [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [concat [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc same_footprint {old_name new_master} {
  global footprints
  set db [ord::get_db]
  foreach name [list $old_name [$new_master getName]] {
    if {![info exists footprints($name)]} {
      set footprints($name) [footprint [$db findMaster $name]]
    }
  }
  return [expr {$footprints($old_name) eq $footprints([$new_master getName])}]
}

# timing before the edits, on the base's own extraction
eco_read_spef $results/6_eco_start.spef
set before [eco_figures]
utl::info FLW 981 [format "eco before: setup %.1f ps (TNS %.1f), hold %.1f ps, %d slew violations" \
  {*}[dict values $before]]

# The ECO repairs violations, not margins. Each edit costs a route that can stop on DRT-1231 in any pass (release-1
# lost 70 min that way for edits made for margin alone), so a database that meets setup, hold and slew on its own
# extraction is passed through unless hand edits are given.
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before slew] == 0 &&
    ![env_var_exists_and_non_empty WSS_ECO_EDITS]} {
  set edits [dict create new 0 resized 0 swapped 0 removed 0 moved 0 hold_cells 0 nets 0]
  eco_report $before $before $edits {} "no violation on the base's extraction, the base database is passed through"
  utl::info FLW 989 "eco: no violation on the base's extraction, the base database is passed through"
  set out [open $results/6_eco_nets.txt w]
  close $out
  exit
}

# cell and net state before the edits
remove_fillers
array set cell_state {}
foreach inst [$block getInsts] {
  set cell_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
array set net_pins {}
foreach net [$block getNets] {
  set net_pins([$net getName]) [pin_list $net]
}

# The wires are detached while the resizer works. On a routed block it estimates each changed net by the
# incremental global route, which stops where the guides read from the database miss a pin (RSZ-0074). Detached,
# the changed nets get placement estimates and every other net keeps its extracted parasitics.
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    $wire detach
    dict set wires [$net getName] $wire
  }
}
est::set_parasitics_src placement

# slew, setup and hold on the extracted parasitics
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(WSS_ECO_SETUP_MARGIN) -skip_last_gasp
unset_dont_use $::env(WSS_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(WSS_ECO_HOLD_MARGIN)

# repair_timing -hold can leave a few ends below the margin in every round (RSZ-0064), so each such register
# input gets a delay cell of its own
set fast [lindex $::env(CORNERS) 1]
set delay_cell $::env(WSS_HOLD_DELAY_CELL)
set hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner $fast -slack_max $::env(WSS_ECO_HOLD_MARGIN) \
                      -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name $pin]
    }
  }
  if {![llength $ends]} break
  foreach pin [lsort -unique $ends] {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
    incr hold_cells
  }
}
set_dont_use $::env(WSS_HOLD_CELLS)
limit_slvt $::env(WSS_SLVT_MAX_PERCENT)

# hand edits, when given
if {[env_var_exists_and_non_empty WSS_ECO_EDITS]} {
  source $::env(WSS_ECO_EDITS)
}

# Unchanged cells are LOCKED around the legalization, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_state($name)]} continue
  lassign $cell_state($name) master location orient status
  if {$status ne "PLACED"} continue
  if {$master eq [[$inst getMaster] getName] || [same_footprint $master [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
  }
}
set locked [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_state($name)]} {
    $inst setPlacementStatus [lindex $cell_state($name) 3]
  }
}

# Where the locked rows have no room, the neighbours move too, and their nets are routed again.
if {$locked} {
  utl::warn FLW 986 "eco: no room among the locked cells ($message), legalizing with every cell free"
  detailed_placement
}
check_placement -verbose

# nets that touch a new, moved or resized cell, or whose pins changed
set edits [dict create new 0 resized 0 swapped 0 removed 0 moved 0 hold_cells $hold_cells nets 0]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[info exists cell_state($name)]} {
    lassign $cell_state($name) old_master location orient
    set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    set resized [expr {$old_master ne [$master getName]}]
    if {$resized && !$moved && [same_footprint $old_master $master]} {
      dict incr edits swapped
      continue
    }
    if {!$moved && !$resized} continue
    if {$moved} { dict incr edits moved }
    if {$resized} { dict incr edits resized }
  } elseif {[$master isFiller]} {
    continue
  } else {
    dict incr edits new
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists net_pins($name)] || $net_pins($name) ne [pin_list $net]} {
    dict set touched $name $net
  }
}
dict set edits removed [expr {[array size cell_state] - [llength [$block getInsts]] + [dict get $edits new]}]
dict set edits nets [dict size $touched]
utl::info FLW 982 "eco: [dict get $edits new] new, [dict get $edits resized] resized,\
  [dict get $edits swapped] vt swaps, [dict get $edits removed] removed cells; [dict size $touched] nets to route"

# wires back on the held nets
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

set out [open $results/6_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out

set changed [expr {[dict size $touched] + [dict get $edits swapped] + [dict get $edits removed]}]
if {!$changed} {
  eco_report $before $before $edits {} "no edits, the base database is passed through"
  utl::info FLW 984 "eco: no edits, the base database is passed through"
  exit
}

# global connections are kept in the database only, so the DEF-based sessions take them from this file
set out [open $results/6_eco_connect.tcl w]
foreach rule [$block getGlobalConnects] {
  set net [$rule getNet]
  set kind [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]
  puts $out [list add_global_connection -net [$net getName] -inst_pattern [$rule getInstPattern] \
    -pin_pattern [$rule getPinPattern] $kind]
}
close $out

set out [open $results/6_eco_edit.tcl w]
puts $out [list set before $before]
puts $out [list set edits $edits]
close $out

if {![dict size $touched]} {
  # vt swaps alone: every wire stays, so the database goes straight to the finish
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  eco_extract $results/6_eco_final.spef
  eco_report $before [eco_figures] $edits {} "cell swaps only, no routing"
  exit
}

write_def $results/6_eco_edit.def
write_sdc -no_timestamp $results/6_eco_edit.sdc
