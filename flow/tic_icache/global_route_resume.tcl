# The global route stage from its saved route onward: the repairs on global route parasitics and their
# incremental routes, as the flow's own stage runs them after its first route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ICACHE_ROUTE_DB) 4_cts.sdc
source [file join [file dirname [info script]] setup.tcl]
if {![grt::have_routes]} {
    error "the saved database $::env(ICACHE_ROUTE_DB) holds no global route"
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR
# The routes come from the database, so the incremental routes below see only the usage of the nets that
# they reroute, not that of the rest. Detailed routing is not bound by the global router's tiles.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
