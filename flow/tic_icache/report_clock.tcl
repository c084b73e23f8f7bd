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
# Latest rising arrival at each clock pin, in ps.
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    return [expr {[$path arrival] * 1e12}]
}

set banks [get_cells -hierarchical * -filter "ref_name == tic_bank"]
set sum 0.0
set count 0
set earliest inf
set latest -inf
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "tic_bank"} continue
    set time [arrival $pin]
    set sum [expr {$sum + $time}]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
    incr count
}
if {$count == 0} {
    error "no register clock pin of the top"
}
set mean [expr {$sum / $count}]
puts [format "top registers: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" $count $earliest $latest $mean]

set view [open [lsearch -inline -glob $::env(ICACHE_LIBS) *tic_bank*]]
set text [read $view]
close $view
set insertion 0.0
if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> value]} {
    set insertion $value
}
puts [format "bank insertion delay in the view (max_clock_tree_path, rise): %.1f ps" $insertion]
foreach bank $banks {
    set pin [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
    set time [arrival $pin]
    puts [format "%-20s clock pin %.1f ps, with the insertion delay %.1f ps, %+.1f ps against the top's mean" \
        [get_full_name $bank] $time [expr {$time + $insertion}] [expr {$time + $insertion - $mean}]]
}
