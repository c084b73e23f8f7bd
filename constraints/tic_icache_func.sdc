# CLOCK
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so the shift paths through the scan flops are not timed here.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# A bank view made for the typical corner alone is derated by 10%, since its slow and fast figures are guesses.
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) eq "typical"} {
    set banks [get_cells -hierarchical * -filter "ref_name == tic_bank"]
    set_timing_derate -early -cell_delay 0.90 $banks
    set_timing_derate -late -cell_delay 1.10 $banks
}

# DRIVERS AND LOADS
# write_timing_model counts a driving cell on clk into every arc of the view, so the
# hand-off views (SDC_MODE view) are written without one.
if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [get_ports {fetch_req_ready fetch_rsp_*}]
set_load 6 [get_ports {miss_req_valid miss_req_addr* miss_req_asid* miss_req_id* fill_credit snoop_credit snoop_ack_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FETCH UNIT
set_input_delay {*}$outside -max 330 [get_ports {fetch_req_valid fetch_req_addr* fetch_req_asid*}]
set_input_delay {*}$outside -min 0 [get_ports {fetch_req_valid fetch_req_addr* fetch_req_asid*}]
set_output_delay {*}$outside -max 375 [get_ports {fetch_req_ready fetch_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {fetch_req_ready fetch_rsp_*}]

# L2
set l2_inputs [get_ports {miss_req_ready fill_valid fill_id* fill_beat fill_paddr* fill_global fill_error* fill_data* snoop_valid snoop_op* snoop_addr*}]
set l2_outputs [get_ports {miss_req_valid miss_req_addr* miss_req_asid* miss_req_id* fill_credit snoop_credit snoop_ack_*}]
set_input_delay {*}$outside -max 470 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 470 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# SCAN
# The tester drives and samples the scan ports only in shift, so here they get a nominal 100 ps.
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# Each lock-up latch drives only a chain: the next bank's scan_in, or the top's scan flops behind the last
# bank. Neither is read while scan_en is 0, since the bank's RTL reads no scan_in and sign-off's rtl check
# proves each level's final netlist equal to its RTL with scan_en at 0. Setup from the latches is therefore
# no functional check, and the shift mode times these paths at 10 ns. Their hold check stays.
set_false_path -setup -from [get_cells {g_bank[*].g_chain[*].u_lockup/u_latch}]

# RESET
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and reaches only the reset synchroniser, whose two stages resolve any
# metastability. Its delay is bounded by one period, and it has no hold requirement.
set_max_delay 937 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
