# CLOCK BALANCE
# The bank views' flow writes the mean arrival at the bank's registers after its clock pin for each corner.
# Each column's two roots are delayed until the mean arrival at their registers equals the mean arrival at
# the column's bank clock pins plus that latency at SS, so that the banks' registers and the top's see one
# clock. The flow times SS and FF together, and the latest rising arrival is the one at SS.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set bank_view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *tic_bank*]
set latency_file [file rootname $bank_view].latency
if {![file exists $latency_file]} {
    error "no bank register latency beside $bank_view"
}
set handle [open $latency_file]
set fields [read $handle]
close $handle
set latency [dict get $fields mean]

source $::env(ICACHE_GEOMETRY)
set strip_limit [ord::microns_to_dbu [lindex $strip_box 3]]
set north_limit [ord::microns_to_dbu [expr {[lindex $row_y 1] + $bank_height}]]
set bands {spine strip}
if {$::env(ICACHE_FLOORPLAN) eq "north"} {
    lappend bands north
} else {
    set north_limit inf
}
set bounds {}
foreach column {1 2 3} {
    lappend bounds [ord::microns_to_dbu [expr {[lindex $column_x $column] - $channel}]]
}

proc column_arrivals {strip_limit north_limit bounds} {
    set times [dict create]
    foreach pin [concat [sta::all_registers -clock_pins] \
            [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == tic_bank"] -filter "lib_pin_name == clk"]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival in {"" INF -INF}} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set column 0
        foreach bound $bounds {
            if {$x >= $bound} {
                incr column
            }
        }
        if {[[$inst getMaster] getName] eq "tic_bank"} {
            set band bank
        } elseif {$y < $strip_limit} {
            set band strip
        } elseif {$y >= $north_limit} {
            set band north
        } else {
            set band spine
        }
        dict lappend times $column,$band $arrival
    }
    set means [dict create]
    dict for {key values} $times {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# A root is delayed by a chain of buffers in front of it. The first buffer gives the delay of one, and the
# rest of the shortfall is taken in as many as it needs, then checked again.
set delay_master [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
foreach column {0 1 2 3} {
    foreach band $bands {
        set root [get_pins clock_${band}_$column/A]
        set inserted 0
        set step 20.0
        while {1} {
            set means [column_arrivals $strip_limit $north_limit $bounds]
            foreach key [list $column,bank $column,$band] {
                if {![dict exists $means $key]} {
                    error "no clock arrival at $key"
                }
            }
            set short [expr {[dict get $means $column,bank] + $latency - [dict get $means $column,$band]}]
            if {$short < 0.5 * $step || $inserted >= 40} break
            set count [expr {$inserted ? max(1, int($short / $step)) : 1}]
            set before [dict get $means $column,$band]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -net [get_nets -of_objects $root] -load_pins $root -buffer_cell $delay_master \
                    -buffer_name clock_${band}_${column}_delay_$inserted -net_name clock_${band}_${column}_delay_$inserted
                incr inserted
            }
            estimate_parasitics -placement
            set after [dict get [column_arrivals $strip_limit $north_limit $bounds] $column,$band]
            set step [expr {max(5.0, ($after - $before) / $count)}]
        }
        puts [format "clock %s %d: %d delay buffers, %.1f ps short of the banks' registers" $band $column $inserted $short]
    }
}
puts "mean clock arrival by column and band, ps: [column_arrivals $strip_limit $north_limit $bounds], bank register latency $latency ps"
detailed_placement

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now, so the constraints are
# read again before timing repair. The hook runs inside a procedure, and the constraints' own procedures
# need global scope.
uplevel #0 [list source $::env(ICACHE_FLOW_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# In the north floorplan the hold repair left 54 buffers that the legaliser could not place within its
# default window, so the database is kept for a look and the legaliser tries again with a window of 100 um.
# Hold buffers lose nothing by standing further away.
repair_timing_helper
if {$::env(ICACHE_FLOORPLAN) eq "north" && [catch {detailed_placement} message]} {
    write_db $::env(RESULTS_DIR)/4_1_hold_unplaced.odb
    puts "detailed placement after the repair failed: $message; again with a window of 100 um"
    detailed_placement -max_displacement {100 100}
} elseif {$::env(ICACHE_FLOORPLAN) ne "north"} {
    detailed_placement
}
global_connect
