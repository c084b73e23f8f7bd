# The clock gates' correction (scripts/gate_liberty.sh) on one register behind
# an ICGx1_ASAP7_75t_R and one on the plain clock, with scan_en held at 1 as in
# shift mode. GATE_LIBERTY names the SEQ file to read: with the corrected copy
# both registers must be clocked and the gated one's hold check timed; with the
# kit's file as installed the gated register loses its clock, so the check fails
# (exit status 1, FAIL:). It exits 2 when it cannot run.
proc cannot_run {text} {
    puts "ERROR: $text"
    exit 2
}
if {![info exists ::env(GATE_LIBERTY)] || ![file readable $::env(GATE_LIBERTY)]} {
    cannot_run "GATE_LIBERTY names no readable Liberty file"
}
if {[catch {
    read_liberty $::env(GATE_LIBERTY)
    read_verilog [file dirname [info script]]/cases/gate_liberty_case.v
    link_design gate_liberty_case
    create_clock -name clk -period 10000 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 1 [get_ports scan_en]
    set_input_delay 0 -clock clk [get_ports {d enable}]
    # Arrivals are read only after a timing update (OpenSTA crashes otherwise).
    sta::worst_slack_cmd max
    set problems {}
    foreach flop {u_plain u_gated} {
        set pin [get_pins $flop/CLK]
        set arrival [get_property $pin arrival_max_rise]
        puts "$flop/CLK: latest rising arrival $arrival"
        if {$arrival in {"" INF -INF}} { lappend problems "$flop/CLK sees no clock edge with scan_en at 1" }
        set paths [find_timing_paths -path_delay min -to [get_pins $flop/D]]
        puts "$flop/D: [llength $paths] hold paths timed"
        if {![llength $paths]} { lappend problems "no hold path to $flop/D" }
    }
} message]} {
    cannot_run "check_gate_liberty stopped: $message"
}
foreach problem $problems { puts "FAIL: $problem" }
if {[llength $problems]} { exit 1 }
puts "PASS: both registers clocked and timed with scan_en at 1"
exit 0
