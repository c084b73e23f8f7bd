set results $::env(ICACHE_BUILD)/results/asap7/tic_icache/base

# ONE CORNER A SESSION
foreach library $::env(ICACHE_CORNER_LIBS) {
    read_liberty $library
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ICACHE_FUNC_SDC)
set_propagated_clock [all_clocks]

# The flow extracts one set of parasitics, which both corners read.
read_spef $results/6_final.spef

# SETUP AND HOLD
puts "6_final, func mode, corner $::env(ICACHE_CORNER), extracted parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PORTS
# The worst setup and hold slack of each port group that the constraints budget, for the integration notes
proc port_slack {direction ports check} {
    set paths [expr {$direction eq "from" ? [find_timing_paths -from $ports -path_delay $check] \
        : [find_timing_paths -to $ports -path_delay $check]}]
    if {![llength $paths]} { return "no path" }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
foreach {group direction patterns} {
    "fetch inputs" from {fetch_req_valid fetch_req_addr* fetch_req_asid*}
    "fetch outputs" to {fetch_req_ready fetch_rsp_*}
    "L2 inputs" from {miss_req_ready fill_valid fill_id* fill_beat fill_paddr* fill_global fill_error* fill_data* snoop_valid snoop_op* snoop_addr*}
    "L2 outputs" to {miss_req_valid miss_req_addr* miss_req_asid* miss_req_id* fill_credit snoop_credit snoop_ack_*}
} {
    set ports [get_ports $patterns]
    puts "ports, $group: setup [port_slack $direction $ports max], hold [port_slack $direction $ports min]"
}

# CELLS
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr cells
    }
}
puts "instances, the 8 banks included and taps, endcaps and fillers left out: $cells"
