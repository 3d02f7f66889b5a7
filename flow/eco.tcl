source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(WSS_FLOW)/vt.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics; the kit has one rule set, which serves both corners
proc extract_both {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  file delete -force $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_figures {label} {
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) 1]
  utl::info FLW 981 [format "eco %s: setup %.1f ps (TNS %.1f), hold %.1f ps, %d slew violations" $label \
    [worst_slack -max -corner $slow] [total_negative_slack -max -corner $slow] \
    [worst_slack -min -corner $fast] [sta::max_slew_violation_count]]
}

extract_both 6_eco_start
eco_figures before

# cell state before the edits, to find the nets whose pins change
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# slew and setup on the routed parasitics
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
limit_slvt $::env(WSS_SLVT_MAX_PERCENT)

# Shift mode times the reset pins at a zero minimum delay from the clocks' mean arrival, and the synchronizers'
# first stages are clocked later than that mean, so each gets delay cells on its D input. The path is otherwise
# bounded only by its one-period maximum delay.
foreach {port flop} {rst_core_n u_core_reset.first_stage rst_cfg_n u_cfg_reset.first_stage} {
  set pin [get_pins "${flop}*/D"]
  foreach stage {0 1} {
    insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_L \
      -buffer_name ${port}_hold_$stage -net_name ${port}_hold_net_$stage
  }
}

# Two clock leaves at the completion capture flops carry about 60 fF, and their far sinks see 83 and 79 ps edges
# at the slow corner against 60 ps at typical. A second driver on the same parent net takes the slower half of
# such a leaf's sinks, which keeps their latency.
set rerouted {}
foreach net [get_nets clknet_leaf_*] {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend sinks [list $pin [get_property $pin slew_max]]
  }
  set sinks [lsort -real -decreasing -index 1 $sinks]
  if {[lindex $sinks 0 1] <= 65.0} continue

  set leaf [sta::sta_to_db_net $net]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set parent [[$driver findITerm A] getNet]
  set name [$driver getName]_split
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set split [odb::dbNet_create $block [$leaf getName]_split]
  $split setSigType CLOCK
  [$clone findITerm A] connect $parent
  [$clone findITerm Y] connect $split

  set x 0
  set y 0
  set moved [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
  foreach sink $moved {
    set iterm [sta::sta_to_db_pin [lindex $sink 0]]
    $iterm disconnect
    $iterm connect $split
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  lappend rerouted $leaf $split $parent
  utl::info FLW 983 [format "eco: %s split, %d of %d sinks moved, worst edge %.1f ps" [$leaf getName] \
    [llength $moved] [llength $sinks] [lindex $sinks 0 1]]
}

detailed_placement
check_placement -verbose

# wires of every net that touches a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rerouted {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

extract_both 6_eco
eco_figures after

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_final.sdc
