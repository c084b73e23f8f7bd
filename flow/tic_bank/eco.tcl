source $::env(SCRIPTS_DIR)/load.tcl

# WIRES AROUND THE VIOLATIONS
# The resizer stops with RSZ-0074 when it rebuffers a net that keeps its
# detailed wires (seen on this database and on the frozen bank's own final
# database). Ahead of the timing ECO, every signal net of a cell on a path that
# its repair will work on therefore loses its wires. The extracted parasitics
# still time those nets, and the timing ECO routes them again.
if {$::env(ECO_STEP) eq "free"} {
    load_design 6_1_fill.odb 6_1_fill.sdc
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    set freed {}
    foreach {delay limit} [list max $::env(ECO_FREE_SETUP) min $::env(ECO_FREE_HOLD)] {
        foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set iterm [sta::sta_to_db_pin [get_property $point pin]]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                foreach pin [[$iterm getInst] getITerms] {
                    set net [$pin getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                    dict set freed [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $freed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $freed] nets freed for the timing repair"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    close [open $::env(RESULTS_DIR)/6_eco_free.done w]
    exit
}

# The timing ECO writes nothing when it changes no cell, which would leave the
# freed nets without wires.
if {$::env(ECO_STEP) eq "check"} {
    load_design 6_1_fill.odb 6_1_fill.sdc
    if {![design_is_routed]} {
        error "eco: nets left without wires after the timing ECO"
    }
    close [open $::env(RESULTS_DIR)/6_eco_check.done w]
    exit
}

load_design 6_0_frozen.odb 6_0_frozen.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Pins, masters and positions on every signal net, compared before and after
# the edits to find the nets that must be routed again.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# FROZEN STATE
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set frozen_cells [$inst getName] 1
}
set frozen_nets [net_pins $block]

# CONE EDITS
remove_fillers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# PLACEMENT
# Every cell of the frozen bank is locked, so that the detailed placer moves
# only the new ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set rerouted 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}

# CHANGE LIST
# The timing ECO leaves the added cells free and locks the rest.
set stream [open $::env(RESULTS_DIR)/6_0_patch_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} {
        puts $stream "added [$inst getName]"
        incr added
    }
}
set removed 0
dict for {name flag} $frozen_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts $stream "removed $name"
        incr removed
    }
}
close $stream
puts "eco: $added cells added, $removed removed, $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_patch_drc.rpt -verbose 1
if {![design_is_routed] || [detailed_route_num_drvs] > 0} {
    error "eco: [detailed_route_num_drvs] routing violations after the patch"
}

# ANTENNAS
# The platform has no diode cell, so violations are only reported.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_patch_antennas.log]
puts "eco: $antenna_nets nets with antenna violations"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
close [open $::env(RESULTS_DIR)/6_0_patch.done w]
