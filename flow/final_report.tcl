# routed figures on the extracted parasitics that the final report has read
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]
set report [open $::env(REPORTS_DIR)/final_summary.rpt w]
puts $report [format "worst setup slack (%s)  %.1f ps" $slow [worst_slack -max -corner $slow]]
puts $report [format "total negative slack    %.1f ps" [total_negative_slack -max -corner $slow]]
puts $report [format "worst hold slack (%s)   %.1f ps" $fast [worst_slack -min -corner $fast]]
close $report

# picture of the routed block, without the grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(WORK_HOME)/abacus_wss_routed.png
