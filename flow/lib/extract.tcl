# Parasitics of a routed database, in a session of their own: extraction drops
# the router's patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) $::env(EXTRACT_SDC)
set_propagated_clock [all_clocks]

# The database's via layers carry no resistance; these are the platform's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
}
puts [format "extracted: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -violators
close [open $::env(EXTRACT_SPEF).done w]
