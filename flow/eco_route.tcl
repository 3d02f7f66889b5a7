source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The detailed router has no incremental mode, and its first pass rips up every net in each window. Nets whose
# wiring is FIXED are kept as they are, so every routed net of the patched DEF is turned FIXED here. The touched
# nets have no wires by now, so they are the only nets left to route.
set input [open $results/6_eco_edit.def]
set output [open $results/6_eco_held.def w]
set section ""
set held 0
set first 0
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set section nets
  } elseif {[string match "END NETS*" $line]} {
    set section ""
  } elseif {$section eq "nets"} {
    if {[regexp {^\s*- } $line]} {
      set first 1
    } elseif {[regexp {^\s*\+ FIXED } $line]} {
      error "eco: $line\nthe patched DEF already has FIXED wiring, which the splice cannot tell from held nets"
    }
    if {[regsub {^(\s*)\+ ROUTED } $line {\1+ FIXED } line] && $first} {
      incr held
      set first 0
    }
  }
  puts $output $line
}
close $input
close $output

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $results/6_eco_held.def
set block [ord::get_db_block]

# An untouched net without access to one of its pins stops the router (DRT-1231). Such nets are named in
# WSS_ECO_REROUTE_NETS and routed again with the touched ones.
set rerouted 0
if {[env_var_exists_and_non_empty WSS_ECO_REROUTE_NETS]} {
  foreach name $::env(WSS_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: WSS_ECO_REROUTE_NETS names $name, which is not a net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr held -1
      incr rerouted
    }
  }
}
# Scan-enable nets with an SE pin near a routed-again net can be routed again too (radius 0 turns this off). Both
# DRT-1231 stops of the trial on closure-1 were SE pins of untouched scan flops 4 and 11 um from a touched pin, and
# these nets carry a static signal, so their new wiring costs no timing. At 10 um the rule took 241 scan-enable nets
# into release-6's ECO route beside its 26 touched nets: 85 minutes of routing, and one of those nets came back
# with a corner spacing that the router did not count. Pins that lose their access point are now caught by the
# retry in mk/flow_eco.mk one by one, so the rule is off by default.
set radius [ord::microns_to_dbu $::env(WSS_ECO_SCAN_ENABLE_RADIUS)]
set scan_enable 0
set bins [dict create]
set candidates {}
if {$radius > 0} {
  set candidates [$block getNets]
}
foreach net $candidates {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      dict lappend bins [list [expr {$x / $radius}] [expr {$y / $radius}]] [list $x $y]
    }
  }
}
foreach net $candidates {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  set near 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set column [expr {$x / $radius}]
    set row [expr {$y / $radius}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $bins $key]} continue
        foreach point [dict get $bins $key] {
          lassign $point px py
          if {abs($px - $x) + abs($py - $y) < $radius} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} break
  }
  if {$near} {
    odb::dbWire_destroy [$net getWire]
    incr held -1
    incr rerouted
    incr scan_enable
  }
}
utl::info FLW 988 "eco: $scan_enable scan-enable nets within $::env(WSS_ECO_SCAN_ENABLE_RADIUS) um of a touched pin routed again"

# A pin that lost its access point in an earlier attempt (DRT-1231, listed by mk/flow_eco.mk) has its net
# routed again as well.
set access_file $results/6_eco_access_pins.txt
if {[file exists $access_file]} {
  set input [open $access_file]
  foreach pin [split [string trim [read $input]] \n] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: $access_file names $pin, whose instance is not in the design"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $access_file names $pin, which is not a connected pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr held -1
      incr rerouted
      utl::info FLW 987 "eco: [$net getName] routed again for pin $pin"
    }
  }
  close $input
}
# The nets named by violations that an earlier attempt left (listed by mk/flow_eco.mk) are routed again too, so
# that a held net shorted by a new one can give way.
set violation_file $results/6_eco_violation_nets.txt
if {[file exists $violation_file]} {
  set input [open $violation_file]
  foreach name [split [string trim [read $input]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $violation_file names $name, which is not a net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr held -1
      incr rerouted
      utl::info FLW 967 "eco: $name routed again for a violation of the earlier attempt"
    }
  }
  close $input
}
utl::info FLW 985 "eco: $held nets held as fixed wiring, $rerouted named for rerouting"

# guides for the unrouted nets only; the router skips nets that have wires
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/6_eco_congestion.rpt -verbose

# -repair_pdn_vias is left out, since it edits the grid
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
file delete -force $reports/6_eco_drc.rpt
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1 -droute_end_iter $::env(WSS_ECO_ROUTE_PASSES) \
  {*}$arguments

# markers left by the router, with the nets they name
set violations 0
set lines 0
set marked {}
if {[file exists $reports/6_eco_drc.rpt]} {
  set drc [open $reports/6_eco_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string trim $line] ne ""} {
      incr lines
    }
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend marked $name
    }
  }
  close $drc
}
if {$lines && !$violations} {
  error "eco: $reports/6_eco_drc.rpt has $lines lines but no violation type line that could be counted"
}
set antenna [check_antennas -report_file $reports/6_eco_antennas.log]

set out [open $results/6_eco_route.tcl w]
puts $out [list set router [dict create held $held rerouted $rerouted violations $violations antenna $antenna]]
close $out

write_def $results/6_eco_routed.def
if {$violations > 0} {
  error "eco: $violations violations remain after the detailed route, see $reports/6_eco_drc.rpt\
    (nets [lsort -unique $marked])"
}
if {$antenna > 0} {
  error "eco: $antenna antenna violations on the rerouted nets, see $reports/6_eco_antennas.log"
}
