# the setup margin of the repair after global routing (doc/plan.rst, Stage margins)
set ::env(SETUP_SLACK_MARGIN) $::env(WSS_SETUP_MARGIN_GRT)
utl::info FLW 981 "grt: setup margin $::env(SETUP_SLACK_MARGIN) ps"

# The flow repairs setup and hold after global routing in one call. The call is split here so that hold is
# repaired by endpoint class, as after the clock tree. The misses left there are a few ps, and buffers mend them
# with less setup lost than a delay cell, which cost 4.1 ps of setup on the completion inputs in run hold-2.
source $::env(WSS_FLOW)/hold.tcl
rename repair_timing_helper repair_timing_flow
proc repair_timing_helper {args} {
  if {[llength $args]} {
    return [repair_timing_flow {*}$args]
  }
  repair_timing_flow -setup
  repair_hold
}
