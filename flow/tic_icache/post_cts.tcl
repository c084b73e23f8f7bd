# CLOCK BALANCE
# The banks' views give the latency from their clock pin to their registers as clock tree path arcs. The
# strip and spine roots are delayed until the mean arrival at their registers equals the mean arrival at
# the bank clock pins plus that latency, midway between its least and largest value at SS, so that the
# banks' registers and the top's see one clock.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set bank_view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *tic_bank*]
set view [open $bank_view]
set text [read $view]
close $view
set arc {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)}
set insertion {}
foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $arc] $text -> value]} {
        error "no ${kind}_clock_tree_path arc in $bank_view"
    }
    lappend insertion $value
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

source $::env(ICACHE_GEOMETRY)
set strip_top [ord::microns_to_dbu [lindex $strip_box 3]]
proc band_arrivals {strip_top} {
    sta::worst_slack_cmd max
    set times [dict create strip {} spine {} banks {}]
    foreach pin [concat [sta::all_registers -clock_pins] \
            [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == tic_bank"] -filter "lib_pin_name == clk"]] {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        if {$path eq "NULL"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] getName] eq "tic_bank"} {
            set band banks
        } elseif {$y < $strip_top} {
            set band strip
        } else {
            set band spine
        }
        dict lappend times $band [expr {[$path arrival] * 1e12}]
    }
    set means [dict create]
    dict for {band values} $times {
        if {![llength $values]} {
            error "no clock arrival in the $band"
        }
        dict set means $band [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

set delay_master [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
foreach band {strip spine} {
    set inserted 0
    while {1} {
        set means [band_arrivals $strip_top]
        set short [expr {[dict get $means banks] + $insertion - [dict get $means $band]}]
        if {$short < 12.0 || $inserted >= 20} break
        set root [get_pins clock_${band}_root/A]
        insert_buffer -net [get_nets -of_objects $root] -load_pins $root -buffer_cell $delay_master \
            -buffer_name clock_${band}_delay_$inserted
        incr inserted
        estimate_parasitics -placement
    }
    puts [format "clock %s: %d delay buffers, %.1f ps short of the banks' registers" $band $inserted $short]
}
puts "mean clock arrival by band, ps: [band_arrivals $strip_top], bank insertion delay $insertion ps"
detailed_placement

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now, so the constraints are
# read again before timing repair. The hook runs inside a procedure, and the constraints' own procedures
# need global scope.
uplevel #0 [list source $::env(ICACHE_FLOW_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect
