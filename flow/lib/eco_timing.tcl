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
# The port hold trim and the useful skew
source [file join [file dirname [file normalize [info script]]] eco_trim_skew.tcl]
# The stage's name (RUN_LOG_NAME_STEM, 6_eco by default) names its done file and its router's report, so
# that a second pass on the extraction after the first one's reroute keeps the first one's report.
set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco"}]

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
# An input port under ECO_PORT_SETUP_TARGET with hold repair's buffers on its chain counts as a broken limit.
set port_target [expr {[info exists ::env(ECO_PORT_SETUP_TARGET)] ? $::env(ECO_PORT_SETUP_TARGET) : ""}]
set port_short {}
if {$port_target ne ""} {
    set port_short [eco_port_shortfall $port_target]
    puts "eco: [llength $port_short] input ports under the port setup target of $port_target ps with hold buffers to take back"
}
set repair 1
if {[info exists ::env(ECO_ONLY_IF_VIOLATED)] && $::env(ECO_ONLY_IF_VIOLATED)
        && [dict get $broken setup] >= 0 && [dict get $broken hold] >= 0 && ![llength $port_short]
        && [dict get $broken slew] == 0 && [dict get $broken capacitance] == 0} {
    if {[llength $marker_nets] == 0} {
        puts "eco: no limit broken, nothing repaired"
        # The database is left as it was: a later pass on the same extraction has nothing to do either.
        close [open $::env(RESULTS_DIR)/$stem.unchanged w]
        close [open $::env(RESULTS_DIR)/$stem.done w]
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

# SLEW REPAIR BY DRIVER SIZE
# repair_design times the nets by its own estimate, not by the extraction (EST-0027): at the top it found 58
# slew violations where the extraction had 13, left wire6054/A at 404 ps through two passes, and its new
# repeaters on the fill's climbs over the banks were legalised to the banks' edges, 40 to 62 um from the
# middle of the wire that they were meant to split (wire11090, a BUFx2 driving the whole 33 fF climb, -36 ps).
# With ECO_SLEW_REPAIR = size, each net whose pin breaks the slew limit on the extraction has its driver
# taken one size up within its family (same name stem and Vt, allowed cells only), up to ECO_SLEW_ROUNDS
# rounds (default 4), and no repeater is added. The default, design, runs repair_design.
proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}
proc eco_allowed {cell_name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell_name]} { return 0 }
    }
    return 1
}
# The next larger cell of the driver's family by area, or "" where there is none
proc eco_next_size {cell_name} {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $cell_name -> stem vt]} { return "" }
    set area [get_property [lindex [get_lib_cells */$cell_name] 0] area]
    set best ""
    set best_area inf
    foreach cell [get_lib_cells */${stem}x*_$vt] {
        set name [get_name $cell]
        if {![regexp "^${stem}x\[0-9p\]+f?_$vt\$" $name] || ![eco_allowed $name]} continue
        set other [get_property $cell area]
        if {$other > $area && $other < $best_area} {
            set best $name
            set best_area $other
        }
    }
    return $best
}
proc eco_size_slew_drivers {rounds} {
    set sized {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [eco_slew_violators]
        if {![llength $pins]} break
        set drivers {}
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            }
            if {$driver eq ""} continue
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
        set changed 0
        foreach inst [dict keys $drivers] {
            set cell [get_name [get_lib_cells -of_objects [get_cells $inst]]]
            set next [eco_next_size $cell]
            if {$next eq ""} continue
            replace_cell [get_cells $inst] [lindex [get_lib_cells */$next] 0]
            dict set sized $inst $next
            incr changed
        }
        puts "eco: slew round $round: [llength $pins] pins over the limit, $changed drivers sized up"
        if {!$changed} break
    }
    puts "eco: slew repair by driver size: [dict size $sized] drivers sized up, [sta::max_slew_violation_count] pins still over the limit"
}

global_route -start_incremental
if {$repair} {
    set slew_repair [expr {[info exists ::env(ECO_SLEW_REPAIR)] ? $::env(ECO_SLEW_REPAIR) : "design"}]
    if {$slew_repair eq "size"} {
        eco_size_slew_drivers [expr {[info exists ::env(ECO_SLEW_ROUNDS)] ? $::env(ECO_SLEW_ROUNDS) : 4}]
    } elseif {$slew_repair eq "design"} {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    } else {
        puts "eco: ERROR: ECO_SLEW_REPAIR is $slew_repair, not design or size"
        exit 1
    }
    # No gate cloning: a clone drives a new net, which the repair times without its wire. The ECO bank's
    # clone6039 (NAND2x1) came out of the reroute driving 11.6 fF at 200 ps of slew, and its path read
    # -39.1 ps against the repair's +14.7 ps.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -verbose
    if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW) > 0} {
        eco_useful_skew $::env(ECO_USEFUL_SKEW) $::env(ECO_SETUP_MARGIN) \
            [expr {[info exists ::env(ECO_SKEW_OUT_SLACK)] ? $::env(ECO_SKEW_OUT_SLACK) : 100}] \
            [expr {[info exists ::env(ECO_SKEW_HOLD_SLACK)] ? $::env(ECO_SKEW_HOLD_SLACK) : 30}] \
            [expr {[info exists ::env(ECO_SKEW_CELL)] ? $::env(ECO_SKEW_CELL) : "BUFx4f_ASAP7_75t_L"}]
    }
    # The delay cells serve hold repair alone. Freed for repair_design too, HB1xp67 became the repeater of
    # 259 long wires in top route 7's first ECO, whose slew then reached 4 ns.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
# Last, since it edits the netlist by hand: the nets that lost a buffer are routed again below.
set trimmed_nets {}
if {$repair && $port_target ne ""} {
    set trimmed_nets [eco_trim_port_hold $port_target \
        [expr {[info exists ::env(ECO_PORT_HOLD_GUARD)] ? $::env(ECO_PORT_HOLD_GUARD) : 15}]]
}
# ECO_DRY_RUN = 1 stops here, before legalisation, with nothing written: a repair judged on its own report.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    puts [format "eco: dry run: setup %.1f ps, hold %.1f ps after the repair (new nets without wires)" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    exit
}

# A resized cell keeps its place. The legaliser is not trusted with it: in top route 8 resized and Vt-swapped
# repeaters of the miss chain that stood in the blocks' edge bands (below) were legalised up to 48 um away,
# into the channels, since the regions above the bands take no other cell, and the final database read
# -151 ps against the repair's +3.4 ps. A resized cell whose new footprint overlaps no other cell stays
# locked where it is; one that fits in its row's gap is slid within it, on the sites; one that does not
# shoves its row neighbours aside, each by ECO_SHOVE_REACH um at most (default 2); one that has no room even
# so gets its old master back and stays (ECO_RESIZE_NO_ROOM = revert, the default), or is freed for the
# legaliser (free), or takes its old master's twin in the faster threshold voltage ECO_NO_ROOM_VT (default L)
# in place (vt; below). Slid and shoved cells stay in their rows and count as moved: their nets are routed
# again.
# The cells that stood before the repair, each row's with its old footprint. New cells are left out, since
# the legaliser places them round the locked ones.
proc eco_row_cells {block before} {
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
        dict lappend rows [$box yMin] [list [$box xMin] [expr {[$box xMin] + [$master getWidth]}] $name]
    }
    return $rows
}
# Room for a grown cell by shoving its row neighbours aside, by whole sites and each by at most reach: to the
# right first, else to the left with the grown cell itself taking its room to the left. Returns the moves
# as {name x ...} (the grown cell's own among them when it moves), or "no" where neither side has room.
# Taps, fixed cells and cells whose region would not hold them are not shoved, and with ECO_SHOVE_NET_LIMIT
# (um) set, nor is a cell on a signal net routed longer than that: a shoved cell's nets are routed again, and
# in the top's crowded spine the incremental route took the nets of two cells shoved by 0.162 um (a
# repeater and an OR3) from 103 um to 541 um and from 109 um to 428 um (top route 12's first pass), which
# read -845 ps on the next extraction.
proc eco_shove {block cells name width site origin row_min row_max reach} {
    set cells [lsort -integer -index 0 $cells]
    set i [lsearch -exact -index 2 $cells $name]
    lassign [lindex $cells $i] x0 x1
    set snap_up [list apply {{v site origin} {expr {$origin + (($v - $origin + $site - 1) / $site) * $site}}}]
    set snap_down [list apply {{v site origin} {expr {$origin + (($v - $origin) / $site) * $site}}}]
    foreach side {right left} {
        set moves {}
        set ok 1
        if {$side eq "right"} {
            set end [expr {$x0 + $width}]
            for {set j [expr {$i + 1}]} {$j < [llength $cells]} {incr j} {
                lassign [lindex $cells $j] c0 c1 other
                if {$c0 >= $end} break
                set new [{*}$snap_up $end $site $origin]
                if {$new - $c0 > $reach || $new + $c1 - $c0 > $row_max || ![eco_shovable $block $other $new]} { set ok 0; break }
                lappend moves $other $new
                set end [expr {$new + $c1 - $c0}]
            }
            if {$ok && $end > $row_max} { set ok 0 }
        } else {
            # The grown cell ends where the next cell starts, or where the row ends
            set limit $row_max
            if {$i + 1 < [llength $cells]} { set limit [expr {min($row_max, [lindex $cells [expr {$i + 1}] 0])}] }
            set start [{*}$snap_down [expr {$limit - $width}] $site $origin]
            if {$x0 - $start > $reach || $start < $row_min} { set ok 0 } else { lappend moves $name $start }
            for {set j [expr {$i - 1}]} {$ok && $j >= 0} {incr j -1} {
                lassign [lindex $cells $j] c0 c1 other
                if {$c1 <= $start} break
                set new [{*}$snap_down [expr {$start - ($c1 - $c0)}] $site $origin]
                if {$c0 - $new > $reach || $new < $row_min || ![eco_shovable $block $other $new]} { set ok 0; break }
                lappend moves $other $new
                set start $new
            }
        }
        if {$ok} { return $moves }
    }
    return no
}

# A routed wire's length in database units (dbWire's own getLength gives Tcl no number)
proc eco_wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $total
}
# THRESHOLD VOLTAGE TWIN IN PLACE (ECO_RESIZE_NO_ROOM = vt)
# On the gap straps the shove limit leaves some resized drivers without room: in top route 12 the slew
# drivers climb_spine_6_209 and g_column[1].u_fill/_528_ kept their old masters through three passes, and
# sign-off failed on their two slew pins alone (0.3327 and 0.3224 ns against 0.32 ns). Such a cell takes its
# old master's twin in ECO_NO_ROOM_VT instead, which the kit draws on the same footprint with the same pins
# (its cell abstracts differ only in the implant layers of the obstructions), so the cell stays where it
# is, its wires still meet its pins, and no net is routed again. The swap is kept only where every pin of
# the cell keeps ECO_HOLD_MARGIN of hold slack on the extraction after it, since the hold repair has
# already run; else the old master comes back.
# The twin of a master in another threshold voltage, or "" where there is none, it is the same master, it is
# not allowed, or its outline or any pin shape differs from the master's.
proc eco_vt_twin {master_name vt} {
    if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master_name -> stem own]} { return "" }
    if {$own eq $vt} { return "" }
    set twin_name $stem$vt
    if {![eco_allowed $twin_name]} { return "" }
    set master [[ord::get_db] findMaster $master_name]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$master eq "NULL" || $master eq "" || $twin eq "NULL" || $twin eq ""} { return "" }
    if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]} { return "" }
    if {[eco_pin_shapes $master] ne [eco_pin_shapes $twin]} { return "" }
    return $twin_name
}
# Every pin's shapes of a master, by pin name, as layer and box
proc eco_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort -index 0 $shapes]
}
# The worst hold slack (ps) over a cell's pins on the extraction, the corners taken together
proc eco_cell_hold_slack {name} {
    set worst inf
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && [string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# THE NEAREST GAP (ECO_RESIZE_NO_ROOM = vt, with ECO_NO_ROOM_REACH)
# A resized cell that has neither room nor a twin moves to the nearest free span of a row that takes it,
# within ECO_NO_ROOM_REACH um (the x and y moves summed), on the row's sites and in the row's orientation. Its
# nets are routed again, as any resized cell's are, and they grow by no more than the move. A span in a
# hardened block's edge band (below) is not taken, nor one outside the cell's region, nor one inside a
# region or placement blockage where the cell has no region. Returns {x y orient} or "".
proc eco_near_gap {block row_cells row_spans name x0 y0 width reach bands} {
    set best ""
    set best_d [expr {$reach + 1}]
    set inst [$block findInst $name]
    set height [expr {[[$inst getBBox] yMax] - [[$inst getBBox] yMin]}]
    dict for {y spans} $row_spans {
        set dy [expr {abs($y - $y0)}]
        if {$dy >= $best_d} continue
        set cells {}
        if {[dict exists $row_cells $y]} {
            foreach cell [dict get $row_cells $y] {
                if {[lindex $cell 2] ne $name} { lappend cells $cell }
            }
        }
        set cells [lsort -integer -index 0 $cells]
        foreach span $spans {
            lassign $span row_min row_max site orient
            set free_from $row_min
            set gaps {}
            foreach cell $cells {
                lassign $cell c0 c1
                if {$c1 <= $row_min || $c0 >= $row_max} continue
                if {$c0 > $free_from} { lappend gaps [list $free_from $c0] }
                if {$c1 > $free_from} { set free_from $c1 }
            }
            if {$row_max > $free_from} { lappend gaps [list $free_from $row_max] }
            foreach gap $gaps {
                lassign $gap g0 g1
                set lo [expr {$row_min + (($g0 - $row_min + $site - 1) / $site) * $site}]
                set hi [expr {$row_min + (($g1 - $width - $row_min) / $site) * $site}]
                if {$hi < $lo} continue
                set x [expr {$row_min + ((min(max($x0, $lo), $hi) - $row_min) / $site) * $site}]
                if {$x < $lo} { set x $lo }
                set d [expr {abs($x - $x0) + $dy}]
                if {$d >= $best_d} continue
                if {![eco_may_stand $block $inst $x $y [expr {$x + $width}] [expr {$y + $height}] $bands]} continue
                set best [list $x $y $orient]
                set best_d $d
            }
        }
    }
    return $best
}
# Whether a cell may stand on the box x0 y0 x1 y1: inside its own region if it has one, else outside every
# region; outside every placement blockage and every given band.
proc eco_may_stand {block inst x0 y0 x1 y1 bands} {
    set overlaps [list apply {{box x0 y0 x1 y1} {
        expr {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]}
    }}]
    foreach band $bands {
        if {[{*}$overlaps $band $x0 $y0 $x1 $y1]} { return 0 }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[{*}$overlaps [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] $x0 $y0 $x1 $y1]} { return 0 }
    }
    set own ""
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne ""} {
        set own [$group getRegion]
        if {$own eq "NULL"} { set own "" }
    }
    if {$own ne ""} {
        foreach area [$own getBoundaries] {
            if {$x0 >= [$area xMin] && $x1 <= [$area xMax] && $y0 >= [$area yMin] && $y1 <= [$area yMax]} { return 1 }
        }
        return 0
    }
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            if {[{*}$overlaps [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] $x0 $y0 $x1 $y1]} { return 0 }
        }
    }
    return 1
}
# The edge bands of the hardened blocks that legalisation keeps new and moved cells out of (below), as boxes
proc eco_edge_bands {block} {
    set bands {}
    if {![info exists ::env(ECO_BLOCK_EDGE_ROWS)] || $::env(ECO_BLOCK_EDGE_ROWS) <= 0} { return $bands }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) : 0}]
    set depth [expr {$halo + $::env(ECO_BLOCK_EDGE_ROWS) * $row_height}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend bands [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    return $bands
}

proc eco_shovable {block name x} {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] in {FIRM FIXED COVER}} { return 0 }
    if {[[$inst getMaster] getType] ni {CORE}} { return 0 }
    if {[info exists ::env(ECO_SHOVE_NET_LIMIT)] && $::env(ECO_SHOVE_NET_LIMIT) > 0} {
        set limit [expr {round($::env(ECO_SHOVE_NET_LIMIT) * [$block getDbUnitsPerMicron])}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne "" && [eco_wire_length $wire] > $limit} { return 0 }
        }
    }
    set group [$inst getGroup]
    if {$group eq "NULL" || $group eq ""} { return 1 }
    set region [$group getRegion]
    if {$region eq "NULL" || $region eq ""} { return 1 }
    set box [$inst getBBox]
    set x1 [expr {$x + [$box xMax] - [$box xMin]}]
    foreach area [$region getBoundaries] {
        if {$x >= [$area xMin] && $x1 <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} { return 1 }
    }
    return 0
}

set slid_cells {}
set no_room_mode [expr {[info exists ::env(ECO_RESIZE_NO_ROOM)] ? $::env(ECO_RESIZE_NO_ROOM) : "revert"}]
if {$no_room_mode ni {revert free vt}} {
    puts "eco: ERROR: ECO_RESIZE_NO_ROOM is $no_room_mode, not revert, free or vt"
    exit 1
}
set no_room_vt [expr {[info exists ::env(ECO_NO_ROOM_VT)] ? $::env(ECO_NO_ROOM_VT) : "L"}]
# Cells whose master only changed to its threshold voltage twin: their nets keep their wires
set vt_swapped {}
if {[llength $locked]} {
    set block [ord::get_db_block]
    set row_cells [eco_row_cells $block $before]
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    # ECO_NO_ROOM_REACH (um, 0 by default: off) bounds the move of a resized cell without room to a gap
    set near_reach [expr {round([expr {[info exists ::env(ECO_NO_ROOM_REACH)] ? $::env(ECO_NO_ROOM_REACH) : 0}] \
        * [$block getDbUnitsPerMicron])}]
    set moved_near {}
    set edge_bands [eco_edge_bands $block]
    set still_locked {}
    set kept 0
    set slid 0
    set made_room 0
    set shoved 0
    set shove_reach [expr {round([expr {[info exists ::env(ECO_SHOVE_REACH)] ? $::env(ECO_SHOVE_REACH) : 2.0}] \
        * [$block getDbUnitsPerMicron])}]
    set reverted {}
    set freed 0
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} continue
        set old_master [lindex [dict get $before $name] 0]
        if {[[$inst getMaster] getName] eq $old_master} {
            lappend still_locked $inst
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        set width [expr {[$box xMax] - [$box xMin]}]
        # The gap round the cell: the nearest other cells' edges in its row, and the row's ends
        set left -1
        set right -1
        set site 0
        foreach span [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}] {
            lassign $span row_min row_max row_site
            if {[$box xMin] >= $row_min && [$box xMin] < $row_max} {
                set left $row_min
                set right $row_max
                set row_min_of_cell $row_min
                set row_max_of_cell $row_max
                set site $row_site
                set row_origin $row_min
            }
        }
        if {$site == 0} {
            puts "eco: ERROR: resized $name stands on no row"
            exit 1
        }
        set old_width [expr {[[[ord::get_db] findMaster $old_master] getWidth]}]
        foreach cell [dict get $row_cells $y] {
            lassign $cell x0 x1 other
            if {$other eq $name} continue
            if {$x1 <= [$box xMin] && $x1 > $left} { set left $x1 }
            if {$x0 >= [$box xMin] + $old_width && $x0 < $right} { set right $x0 }
            if {$x0 < [$box xMin] + $old_width && $x1 > [$box xMin]} {
                puts "eco: ERROR: $name overlapped $other before its repair"
                exit 1
            }
        }
        if {[$box xMin] + $width <= $right} {
            incr kept
            lappend still_locked $inst
        } elseif {$right - $left >= $width} {
            # Slid left by whole sites, as little as will do
            set x [expr {$right - $width}]
            set x [expr {$row_origin + (($x - $row_origin) / $site) * $site}]
            if {$x < $left} {
                set x [expr {$row_origin + (($left - $row_origin + $site - 1) / $site) * $site}]
            }
            if {$x + $width > $right} {
                puts "eco: ERROR: no site for $name in a gap of [expr {$right - $left}] for $width"
                exit 1
            }
            lassign [$inst getLocation] origin_x origin_y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$origin_x + $x - [$box xMin]}] $origin_y
            $inst setPlacementStatus LOCKED
            incr slid
            dict set slid_cells $name 1
            lappend still_locked $inst
        } elseif {[set moves [eco_shove $block [dict get $row_cells $y] $name $width $site $row_origin \
                    $row_min_of_cell $row_max_of_cell $shove_reach]] ne "no"} {
            # Row neighbours shoved aside: they stay in their row, as slid cells do
            foreach {other x} $moves {
                set moved [$block findInst $other]
                set moved_box [$moved getBBox]
                lassign [$moved getLocation] origin_x origin_y
                set status [$moved getPlacementStatus]
                $moved setPlacementStatus PLACED
                $moved setLocation [expr {$origin_x + $x - [$moved_box xMin]}] $origin_y
                $moved setPlacementStatus $status
                dict set slid_cells $other 1
                set cells {}
                foreach cell [dict get $row_cells $y] {
                    if {[lindex $cell 2] eq $other} {
                        set cell [list $x [expr {$x + [lindex $cell 1] - [lindex $cell 0]}] $other]
                    }
                    lappend cells $cell
                }
                dict set row_cells $y $cells
                if {$other ne $name} { incr shoved }
            }
            lappend still_locked $inst
            incr made_room
        } elseif {$no_room_mode eq "vt"} {
            # Its old master's twin in place, else the nearest gap that takes the resized cell, else its
            # old master
            set new_master [[$inst getMaster] getName]
            set done 0
            if {[set twin [eco_vt_twin $old_master $no_room_vt]] ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $twin]
                set hold [eco_cell_hold_slack $name]
                if {$hold < $::env(ECO_HOLD_MARGIN)} {
                    $inst swapMaster [[ord::get_db] findMaster $new_master]
                    puts [format "eco: %s: its twin %s would leave %.1f ps of hold slack" $name $twin $hold]
                } else {
                    dict set vt_swapped $name [list $old_master $twin]
                    set done 1
                }
            }
            if {!$done && $near_reach > 0 && [set spot [eco_near_gap $block $row_cells $row_spans $name \
                    [$box xMin] $y $width $near_reach $edge_bands]] ne ""} {
                lassign $spot x_new y_new orient_new
                $inst setPlacementStatus PLACED
                $inst setOrient $orient_new
                set moved_box [$inst getBBox]
                lassign [$inst getLocation] origin_x origin_y
                $inst setLocation [expr {$origin_x + $x_new - [$moved_box xMin]}] [expr {$origin_y + $y_new - [$moved_box yMin]}]
                $inst setPlacementStatus LOCKED
                dict set slid_cells $name 1
                lappend moved_near [list $name [expr {(abs($x_new - [$box xMin]) + abs($y_new - $y)) / double([$block getDbUnitsPerMicron])}]]
                set done 1
            }
            if {!$done} {
                $inst swapMaster [[ord::get_db] findMaster $old_master]
                lappend reverted $name
            }
            lappend still_locked $inst
        } elseif {$no_room_mode eq "revert"} {
            $inst swapMaster [[ord::get_db] findMaster $old_master]
            lappend reverted $name
            lappend still_locked $inst
        } else {
            $inst setPlacementStatus PLACED
            incr freed
        }
        # The row's record follows the cell, for the next resized cell in it (into another row where it
        # moved to a gap there)
        set box [$inst getBBox]
        set cells {}
        foreach cell [dict get $row_cells $y] {
            if {[lindex $cell 2] eq $name} {
                if {[$box yMin] != $y} continue
                set cell [list [$box xMin] [$box xMax] $name]
            }
            lappend cells $cell
        }
        dict set row_cells $y $cells
        if {[$box yMin] != $y} { dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $name] }
    }
    puts "eco: resized cells: $kept kept in place, $slid slid in their gap, $made_room given room by shoving $shoved row neighbours, [llength $reverted] given their old master back (no room), $freed freed for the legaliser"
    foreach name $reverted { puts "eco: no room for the resized $name, old master kept" }
    if {$no_room_mode eq "vt"} {
        puts "eco: [dict size $vt_swapped] resized cells without room took their old master's $no_room_vt twin in place"
        dict for {name masters} $vt_swapped { puts "eco:   $name: [lindex $masters 0] -> [lindex $masters 1]" }
        puts "eco: [llength $moved_near] resized cells without room moved to the nearest gap within $::env(ECO_NO_ROOM_REACH) um"
        foreach move $moved_near { puts [format "eco:   %s: %.3f um" {*}$move] }
    }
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
set unplaced_at {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set unplaced_at [$inst getName] [$inst getLocation] }
}
if {[info exists ::env(ECO_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
} else {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# How far the legaliser took the repair's new cells from where the repair put them
set moves {}
dict for {name at} $unplaced_at {
    set inst [[ord::get_db_block] findInst $name]
    lassign $at x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}] $name]
}
set moves [lsort -real -decreasing -index 0 $moves]
puts [format "eco: %d new cells legalised, %d of them more than 5 um from the repair's place" [llength $moves] \
    [llength [lmap move $moves {if {[lindex $move 0] > 5.0} {set move} else continue}]]]
foreach move [lrange $moves 0 9] {
    puts [format "eco:   %.1f um %s" {*}$move]
}
# The legaliser is trusted with the blockages only as far as this count: a new or moved cell in an edge
# band stops the stage. A resized cell slid within its own gap in its own row was placed there before.
set in_band 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    if {[dict exists $slid_cells $name]} continue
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
set twin_only 0
foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    incr changed
    # A threshold voltage twin in place: same place, same pins, the wires stay
    if {[dict exists $vt_swapped [$inst getName]] && [lrange [dict get $before [$inst getName]] 1 end] eq [lrange $now 1 end]
            && [lindex [dict get $vt_swapped [$inst getName]] 1] eq [lindex $now 0]} {
        incr twin_only
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
# A net that lost a buffer and then went with the next buffer up its chain has joined that buffer's input
# net, which is in the list too.
set trimmed_routed 0
foreach name $trimmed_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    dict set rerouted $name $net
    incr trimmed_routed
}
if {[llength $trimmed_nets] && !$trimmed_routed} {
    puts "eco: ERROR: none of the [llength $trimmed_nets] nets that lost a buffer is left"
    exit 1
}
foreach name $marker_nets {
    # The report keeps the database's escaped brackets.
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} { set net [[ord::get_db_block] findNet [string map {"\\" ""} $name]] }
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
}
# Each rerouted net's routed length before, for the detour report after the route
set routed_before {}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set routed_before $name [eco_wire_length $wire]
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new or changed ($twin_only of them threshold voltage twins in place), [dict size $rerouted] nets rerouted"
if {[dict size $rerouted] == 0 && $twin_only == 0} {
    # Nothing to repair: the routed database stays as it is.
    close [open $::env(RESULTS_DIR)/$stem.unchanged w]
    close [open $::env(RESULTS_DIR)/$stem.done w]
    exit
}
if {[dict size $rerouted] == 0} {
    # Only threshold voltage twins in place: no net loses its wires, and the router has nothing to do. The
    # router's report of the last pass that routed stays the one that later passes read.
    puts "eco: no net to route again"
} else {
# ECO_GRT_ARGS adds the design's own global route options to the incremental route (the top keeps
# -allow_congestion, as its main route does).
global_route -end_incremental {*}[expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : ""}]
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
}

# DETOURS
# A rerouted net that came out more than half as long again as before, and 20 um longer, is named; the next
# pass's extraction times it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set detours {}
dict for {name length} $routed_before {
    set wire [[dict get $rerouted $name] getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set after [eco_wire_length $wire]
    if {$after > 1.5 * $length && $after - $length > 20 * $dbu} {
        lappend detours [list [expr {($after - $length) / double($dbu)}] $name [expr {$length / double($dbu)}] \
            [expr {$after / double($dbu)}]]
    }
}
puts "eco: [llength $detours] rerouted nets more than half as long again and 20 um longer than before"
foreach detour [lsort -real -decreasing -index 0 $detours] {
    lassign $detour grown name length after
    puts [format "eco:   detour %s: %.1f um -> %.1f um" $name $length $after]
}

# Markers that outlast the router's rounds: the nets that they name lose their
# wires and are routed again, up to ECO_REROUTE_PASSES times (default 2). The
# flow's check of the final database judges what is left.
set passes [expr {[info exists ::env(ECO_REROUTE_PASSES)] ? $::env(ECO_REROUTE_PASSES) : 2}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    if {![file exists $::env(REPORTS_DIR)/${stem}_drc.rpt]} break
    lassign [eco_marker_nets $::env(REPORTS_DIR)/${stem}_drc.rpt] count names
    if {$count == 0} break
    file copy -force $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(REPORTS_DIR)/${stem}_drc_pass$pass.rpt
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
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
close [open $::env(RESULTS_DIR)/$stem.done w]
