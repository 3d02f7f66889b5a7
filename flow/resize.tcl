source $::env(WSS_FLOW)/vt.tcl

# setup repair on placement parasitics, ahead of legalization
repair_timing_helper -setup -skip_last_gasp
limit_slvt $::env(WSS_SLVT_MAX_PERCENT)
