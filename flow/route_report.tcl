source $::env(WSS_FLOW)/report.tcl
stage_summary grt global_routing
