set parasitics $::env(WSS_HOLD_PARASITICS)
set output $::env(WSS_HOLD_OUTPUT)

source $::env(PLATFORM_TCL)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WSS_HOLD_ODB)

# timed as the flow repairs, with the test pins free so that the scan links are checked too
set ::clock_tree_built 1
set ::env(WSS_TEST_PINS_FREE) 1
read_sdc $::env(WSS_ROOT)/constraints/func.sdc

if {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
} else {
  source $::env(LAYER_PARASITICS_FILE)
  source $parasitics
  estimate_parasitics -global_routing
}

set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(WSS_HOLD_SLACK_MAX) -sort_by_slack]
if {![llength $ends]} {
  error "hold_slack: no hold path under $::env(WSS_HOLD_SLACK_MAX) ps"
}
set out [open $output w]
puts $out "endpoint\tslack_ps"
foreach end $ends {
  puts $out [format "%s\t%.3f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
close $out
puts "hold_slack: [llength $ends] endpoints written to $output"
