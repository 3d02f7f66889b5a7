set parasitics $::env(WSS_RC_PARASITICS)
set output $::env(WSS_RC_OUTPUT)

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WSS_RC_ODB)

# The flow's own constraints, with the clock tree built, are read ahead of the parasitics as in the flow: estimated
# the other way round, the output port nets carried no wire.
set ::clock_tree_built 1
read_sdc $::env(WSS_ROOT)/constraints/func.sdc

if {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
} else {
  source $::env(LAYER_PARASITICS_FILE)
  source $parasitics
  estimate_parasitics -global_routing
}

# Data arrival less the capture clock's latency at the register, or the arrival itself at a port or a path-delay
# endpoint. The launch latency stays in, so clock wires are compared as well.
proc path_delay {end} {
  if {[$end is_check] && ![$end is_path_delay]} {
    return [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
  }
  return [$end data_arrival_time]
}

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "rc_fit: $name is not in $::env(WSS_RC_ODB)"
  }
  return $object
}

set out [open $output w]
puts $out "endpoint\tstartpoint\tslack\tdelay"
set written 0
if {[info exists ::env(WSS_RC_ENDPOINTS)]} {
  set table [open $::env(WSS_RC_ENDPOINTS)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name start
    # the extracted path itself, from its own startpoint, not the endpoint's worst path under the estimate
    set ends [find_timing_paths -from [pin_or_port $start] -to [pin_or_port $name] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "rc_fit: no setup path from $start to $name"
    }
    set end [lindex $ends 0]
    puts $out [join [list $name $start [$end slack] [path_delay $end]] "\t"]
    incr written
  }
  close $table
} else {
  set count $::env(WSS_RC_PATHS)
  # A port under a set_max_delay ends a path in two groups; only its worst path is kept, as on the estimated side.
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set seen [dict create]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set start [get_full_name [get_property $end startpoint]]
    puts $out [join [list $name $start [$end slack] [path_delay $end]] "\t"]
    incr written
    if {$written == $count} break
  }
}
close $out
puts "rc_fit: $written endpoints written to $output"
