set results $::env(ICACHE_BUILD)/results/asap7/tic_icache/base

# VIEWS AT SS
foreach library $::env(ICACHE_LIBS) {
    read_liberty $library
}
read_db $results/$::env(ICACHE_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(ICACHE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# LATENCY AND SKEW
# The banks' views carry their internal clock latency as clock tree path arcs, which the internal latency
# options add to the arrival at the bank's clock pin.
puts "stage $::env(ICACHE_STAGE), func mode, SS, placement parasitics"
report_clock_latency
report_clock_latency -include_internal_latency
report_clock_skew -setup
report_clock_skew -setup -include_internal_latency

# BANK CLOCK PINS AGAINST THE TOP'S REGISTERS
# Latest rising arrival at each clock pin, in ps. The bank's registers lie the mean latency that its views
# flow writes (NAME.latency) after its clock pin.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set banks [get_cells -hierarchical * -filter "ref_name == tic_bank"]
set times {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "tic_bank"} continue
    lappend times [arrival $pin]
}
if {![llength $times]} {
    error "no register clock pin of the top"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "top registers: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

set latency_file [file rootname [lsearch -inline -glob $::env(ICACHE_LIBS) *tic_bank*]].latency
set handle [open $latency_file]
set latency [dict get [read $handle] mean]
close $handle
puts [format "bank register latency after the clock pin (mean, %s): %.1f ps" [file tail $latency_file] $latency]
foreach bank $banks {
    set pin [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
    set time [arrival $pin]
    puts [format "%-20s clock pin %.1f ps, registers %.1f ps, %+.1f ps against the top's mean" \
        [get_full_name $bank] $time [expr {$time + $latency}] [expr {$time + $latency - $mean}]]
}
