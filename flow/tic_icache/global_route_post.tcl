# SLEW AFTER THE STAGE'S LAST ROUTE
# The stock stage repairs slew before it repairs setup and hold, and routes the changed nets again after each.
# Nothing checks slew after the last of those routes: top route 7 left 30 slew violations on the estimate
# at the end of its global route stage (fill_data inputs of the north column registers behind the climb
# buffers, 470 ps against 320), which its extraction then read as 334 (at a 10% margin). repair_design runs
# again here on the final route, the moved cells are legalised and their nets routed again, and hold is
# repaired once more for what that changed.
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
log_cmd estimate_parasitics -global_routing
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
log_cmd estimate_parasitics -global_routing

# What the stage leaves for detailed routing, on the final route's estimate.
puts [format "global route end: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -violators

# The stock stage wrote its guides before this hook: write them again for the final route.
write_guides $::env(RESULTS_DIR)/route.guide
