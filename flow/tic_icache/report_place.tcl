set results $::env(ICACHE_BUILD)/results/asap7/tic_icache/base
set reports $::env(ICACHE_BUILD)/reports/asap7/tic_icache/base

# VIEWS AT SS
set bank_view [lsearch -inline -glob $::env(ICACHE_LIBS) *tic_bank*]
if {$bank_view eq ""} {
    error "no Liberty view of tic_bank among the flow's libraries"
}
foreach library $::env(ICACHE_LIBS) {
    read_liberty $library
}
read_db $results/$::env(ICACHE_STAGE).odb
read_sdc $::env(ICACHE_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SETUP AT SS
puts "stage $::env(ICACHE_STAGE), func mode, SS, placement parasitics, bank view $bank_view"
report_worst_slack -max
report_tns
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE_WELLTAP ENDCAP CORE_SPACER}} { incr cells }
}
puts "instances, the 8 banks included and taps and endcaps left out: $cells"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format json \
    > $reports/$::env(ICACHE_STAGE)_paths.json
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $reports/$::env(ICACHE_STAGE)_paths.txt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format json \
    > $reports/$::env(ICACHE_STAGE)_endpoints.json
