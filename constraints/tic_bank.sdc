source /opt/signoff/sdc.tcl

# MODE
# func and shift are the sign-off modes. The flow times the functional clock
# with scan_en left free, so that shift paths get hold repair as well, and the
# timing views for the top are written in the same way (view).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow view}} {
    error "tic_bank.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 10000.0 : 937.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_32x46}]

# SCAN ENABLE
if {$mode eq "func"} {
    # Scan is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds every chain in shift.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# write_timing_model would count a driving cell's delay into every arc of the
# view, so the views are written without one.
if {$mode ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6.0 [all_outputs]

# PORT BUDGETS
# The top's share of a cycle, as the bank port budgets derive it: 45% where
# the top's register stands at the column's foot, 60% for the broadcasts and
# collections that run along the south strip and the spine.
set outside [at_mean_arrival clk]
set column [expr {0.45 * $period}]
set strip [expr {0.60 * $period}]

proc budget_inputs {share ports} {
    global outside
    set_input_delay {*}$outside -max $share $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {share ports} {
    global outside
    set_output_delay {*}$outside -max $share $ports
    set_output_delay {*}$outside -min 0 $ports
}

# reset and configuration
budget_inputs $column [get_ports rst_n]
budget_inputs $strip [get_ports {cfg_tag_check cfg_data_check}]

# lookup
budget_inputs $column [get_ports {req_valid req_tag* req_set* req_half req_asid*}]
budget_outputs $strip [get_ports {ret_valid ret_status* ret_way* ret_data* ret_parity*}]

# data parity errors
budget_inputs $strip [get_ports {perr_valid perr_set* perr_way*}]

# miss
budget_inputs $strip [get_ports miss_ready]
budget_outputs $strip [get_ports {miss_valid miss_addr* miss_asid* miss_entry*}]

# fill
budget_inputs $column [get_ports {fill_valid fill_entry* fill_beat fill_paddr* fill_global fill_error* fill_data*}]

# probe
budget_inputs $strip [get_ports {probe_valid probe_op* probe_tag* probe_set* probe_half probe_array*}]
budget_outputs $strip [get_ports {probe_done probe_status*}]

# scan
budget_inputs $column [get_ports scan_in*]
budget_outputs $column [get_ports scan_out*]

# scan_en changes only between modes, so the flow gives it the whole cycle.
if {$mode in {flow view}} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}

# SHIFT PATHS IN THE FLOW
# The flow times shift paths only for their hold repair. Shift runs at the
# shift mode's 10 ns, and in func mode scan_en holds every scan mux on its
# functional input, so the flow gives each scan input ten cycles of setup
# and keeps its hold check at the launching edge.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -to [get_pins -hierarchical */SI]
    set_multicycle_path -hold 9 -to [get_pins -hierarchical */SI]
}
