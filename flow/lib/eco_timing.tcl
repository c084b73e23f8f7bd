# Timing ECO on the routed database: setup, hold and slew repair against the
# extracted parasitics, and a reroute of only the nets whose cells changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The design's own global route settings (FASTROUTE_TCL), which the top needs for M7 over its banks
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# The markers of a router's report and the nets that they name
proc eco_marker_nets {report} {
    set nets {}
    set count 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" $line]} { incr count }
        if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
            foreach src [regexp -all -inline {net:(\S+)} $srcs] {
                if {[string match "net:*" $src]} continue
                dict set nets $src 1
            }
        }
    }
    close $stream
    return [list $count [dict keys $nets]]
}

# LIMITS ON THE EXTRACTION
# With ECO_ONLY_IF_VIOLATED = 1 the margins serve only a repair that a broken limit calls for. A routed
# database that meets every limit on its extraction is kept as it is, since each reroute of the top walks
# the whole die for an hour or more.
set broken [list setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
puts [format "eco: extraction: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {[dict get $broken setup] * 1e12}] [expr {[dict get $broken hold] * 1e12}] \
    [dict get $broken slew] [dict get $broken capacitance]]

# ECO_MARKER_REPORT names the routed database's own DRC report. The nets that its markers name lose their
# wires and are routed again with the ECO's.
set marker_nets {}
if {[info exists ::env(ECO_MARKER_REPORT)]} {
    if {![file exists $::env(ECO_MARKER_REPORT)]} {
        puts "eco: ERROR: no routing report $::env(ECO_MARKER_REPORT)"
        exit 1
    }
    lassign [eco_marker_nets $::env(ECO_MARKER_REPORT)] count marker_nets
    puts "eco: the routed database has $count markers on [llength $marker_nets] nets"
}
set repair 1
if {[info exists ::env(ECO_ONLY_IF_VIOLATED)] && $::env(ECO_ONLY_IF_VIOLATED)
        && [dict get $broken setup] >= 0 && [dict get $broken hold] >= 0
        && [dict get $broken slew] == 0 && [dict get $broken capacitance] == 0} {
    if {[llength $marker_nets] == 0} {
        puts "eco: no limit broken, nothing repaired"
        close [open $::env(RESULTS_DIR)/6_eco.done w]
        exit
    }
    puts "eco: no limit broken, only the markers' nets routed again"
    set repair 0
}

# REPAIR
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# A functional ECO on a frozen database sets ECO_PATCH_CELLS to its patch's
# change list (lines "added NAME" and "removed NAME"). Every placed cell that
# the patch did not add is then locked through repair and legalisation, so
# that only the patch's cells and the repair's new or resized cells can move.
# The resizer still resizes locked cells. ECO_LOCK_PLACED = 1 locks every
# placed cell in the same way, for a timing ECO alone.
set locked {}
set patch_cells {}
if {[info exists ::env(ECO_PATCH_CELLS)]} {
    set stream [open $::env(ECO_PATCH_CELLS)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^added (\S+)$} $line -> name]} {
            dict set patch_cells $name 1
        }
    }
    close $stream
}
if {[info exists ::env(ECO_PATCH_CELLS)] || ([info exists ::env(ECO_LOCK_PLACED)] && $::env(ECO_LOCK_PLACED))} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $patch_cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
    puts "eco: [llength $locked] cells locked, [dict size $patch_cells] cells of the patch free"
}

global_route -start_incremental
if {$repair} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    # The delay cells serve hold repair alone. Freed for repair_design too, HB1xp67 became the repeater of
    # 259 long wires in top route 7's first ECO, whose slew then reached 4 ns.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Resized cells are freed for legalisation, since a wider cell can overlap
# its locked neighbours. Buffers that the repair removed are gone.
if {[llength $locked]} {
    set still_locked {}
    foreach name $locked {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
            $inst setPlacementStatus PLACED
        } else {
            lappend still_locked $inst
        }
    }
    puts "eco: [expr {[llength $locked] - [llength $still_locked]}] locked cells resized or removed"
    set locked $still_locked
}
# Repair may put a wire's repeater over a hardened block, which has no rows, farther from a row than the
# legaliser's default reach. ECO_MAX_DISPLACEMENT (um, x and y) widens it.
# The legaliser then takes the nearest row, along the block's edge. In top route 7 the reroute could not
# reach the pins of such cells without an M3 shape in the block's edge obstruction (6 shorts after 64
# rounds). ECO_BLOCK_EDGE_ROWS rows past the rows' halo along the north and south edges of every hardened
# block are blocked for legalisation only, so that moved and new cells keep away; locked cells stay.
set edge_blockages {}
if {[info exists ::env(ECO_BLOCK_EDGE_ROWS)] && $::env(ECO_BLOCK_EDGE_ROWS) > 0} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) : 0}]
    set depth [expr {$halo + $::env(ECO_BLOCK_EDGE_ROWS) * $row_height}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend edge_blockages [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        lappend edge_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    puts "eco: [llength $edge_blockages] edge blockages of $::env(ECO_BLOCK_EDGE_ROWS) rows for legalisation"
}
if {[info exists ::env(ECO_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
} else {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The legaliser is trusted with the blockages only as far as this count: a new or moved cell in an edge
# band stops the stage.
set in_band 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    set box [$inst getBBox]
    foreach blockage $edge_blockages {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            puts "eco: $name placed in an edge band at [$inst getLocation]"
            incr in_band
            break
        }
    }
}
if {$in_band} {
    puts "eco: ERROR: $in_band new or moved cells in the blocks' edge bands"
    exit 1
}
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}

# Every net on a new, moved or resized cell loses its wires and is routed again.
set changed 0
set rerouted {}
foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
foreach name $marker_nets {
    # The report keeps the database's escaped brackets.
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} { set net [[ord::get_db_block] findNet [string map {"\\" ""} $name]] }
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new or changed, [dict size $rerouted] nets rerouted"
if {[dict size $rerouted] == 0} {
    # Nothing to repair: the routed database stays as it is.
    close [open $::env(RESULTS_DIR)/6_eco.done w]
    exit
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Markers that outlast the router's rounds: the nets that they name lose their
# wires and are routed again, up to ECO_REROUTE_PASSES times (default 2). The
# flow's check of the final database judges what is left.
set passes [expr {[info exists ::env(ECO_REROUTE_PASSES)] ? $::env(ECO_REROUTE_PASSES) : 2}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [eco_marker_nets $::env(REPORTS_DIR)/6_eco_drc.rpt] count names
    if {$count == 0} break
    file copy -force $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/6_eco_drc_pass$pass.rpt
    set destroyed 0
    global_route -start_incremental
    foreach name $names {
        # The database keeps the report's escaped brackets.
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || $net eq ""} { set net [[ord::get_db_block] findNet [string map {"\\" ""} $name]] }
        if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "eco: reroute pass $pass, $count markers, [llength $names] nets named, $destroyed nets' wires destroyed"
    if {$destroyed == 0} break
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
close [open $::env(RESULTS_DIR)/6_eco.done w]
