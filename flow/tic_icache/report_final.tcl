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

# CELLS
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr cells
    }
}
puts "instances, the 8 banks included and taps, endcaps and fillers left out: $cells"
