source $::env(WSS_FLOW)/report.tcl
stage_summary place placement

# picture of the placed block, without the grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(WORK_HOME)/abacus_wss_placed.png
