source $::env(WSS_FLOW)/vt.tcl
limit_slvt $::env(WSS_SLVT_MAX_PERCENT)
