source $::env(WSS_FLOW)/pins.tcl
source $::env(WSS_FLOW)/scan_replace.tcl
