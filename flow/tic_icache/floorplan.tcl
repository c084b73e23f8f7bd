source $::env(ICACHE_GEOMETRY)
set block [ord::get_db_block]

# BANKS
# Bank b sits in column b % 4; the near row is mirrored so that both rows face the spine.
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "bank instance [$inst getName] has no index"
    }
    set row [expr {$bank / 4}]
    set x [lindex $column_x [expr {$bank % 4}]]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$row ? "R0" : "MX"}]
    incr banks
}
if {$banks != 8} {
    error "found $banks instances of tic_bank, expected 8"
}

# BANK EDGES
# The bank's abstract blocks M1 to M6 a little inside its outline on the three sides without pins (0.229 um
# west, 0.540 um east and 0.256 um on the outer edge), and the router uses the slivers between, where a via
# does not fit. They are blocked, short of the interface edge and its pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank"} continue
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set west [expr {$left + [ord::microns_to_dbu 0.3]}]
    set east [expr {$right - [ord::microns_to_dbu 0.6]}]
    set clear [ord::microns_to_dbu 1.0]
    set edge [ord::microns_to_dbu 0.3]
    # The interface edge faces the spine: north for the mirrored near row, south for the far row.
    if {[$inst getOrient] eq "MX"} {
        set bottom [$box yMin]
        set top [expr {[$box yMax] - $clear}]
        set outer [list $left $bottom $right [expr {$bottom + $edge}]]
    } else {
        set bottom [expr {[$box yMin] + $clear}]
        set top [$box yMax]
        set outer [list $left [expr {$top - $edge}] $right $top]
    }
    foreach side [list [list $left $bottom $west $top] [list $east $bottom $right $top] $outer] {
        foreach layer {M2 M3 M4 M5 M6} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$side
        }
    }
}

# Every signal pin of a bank must lie on a track of its layer, mirrored or not.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [[$block findTrackGrid $layer] getGridX]
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] at x = [ord::dbu_to_microns $centre] is off the [$layer getName] tracks"
        }
    }
}

# PINS
source $::env(ICACHE_PINS)

# SCAN FLOPS
# A flop without reset (DFFHQN) becomes the scan flop of its drive. odb swaps masters only with equal pins,
# so each flop is made anew under its own name, before any region takes it in.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# PLACEMENT REGIONS
# The placer keeps every other cell out of a region, so the regions leave each band part of its depth:
# the rows next to the south edge take the port flops and buffers, and the spine keeps its edges for the
# drop buffers in front of the bank pins.
# Region edges are snapped inward to the sites and rows, since the legaliser may leave a cell that
# straddles an edge between sites outside its region.
proc hold_to_region {block name boxes pattern} {
    set group [reserve_region $block $name $boxes]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "region $name: no instance matches $pattern"
    }
    puts "region $name: $count instances of $pattern in {$boxes}"
}

proc reserve_region {block name boxes} {
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
        set left [expr {$origin_x + int(ceil(double($left - $origin_x) / $step_x)) * $step_x}]
        set bottom [expr {$origin_y + int(ceil(double($bottom - $origin_y) / $step_y)) * $step_y}]
        set right [expr {$origin_x + int(floor(double($right - $origin_x) / $step_x)) * $step_x}]
        set top [expr {$origin_y + int(floor(double($top - $origin_y) / $step_y)) * $step_y}]
        odb::dbBox_create $region $left $bottom $right $top
    }
    return [odb::dbGroup_create $region $name]
}

set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Byte lanes start at the first lane pin; the narrow pins and the west-end units lie west of it.
set lane_start inf
foreach bterm [$block getBTerms] {
    if {[regexp {^(fetch_rsp_data|fill_data)\[} [$bterm getName]]} {
        set lane_start [expr {min($lane_start, [ord::dbu_to_microns [[$bterm getBBox] xMin]])}]
    }
}

# Strip: port rows, then the west-end units and the response, then the column registers under each bank.
# A column's narrow registers stand under the banks' narrow pins and its fill data under the lanes, so
# that every climb to the spine runs straight up over the near bank.
lassign $strip_box strip_left strip_bottom strip_right strip_top
set port_top [expr {$strip_bottom + 10 * $row}]
set column_bottom [expr {$strip_top - 16 * $row}]
set narrow_width 22.0
set narrow_fill {fill_(paddr|entry|error|valid|beat|global)}
set floorplan $::env(ICACHE_FLOORPLAN)
foreach x $column_x column {0 1 2 3} {
    set narrow_right [expr {$x + $narrow_width}]
    if {$floorplan eq "north"} {
        hold_to_region $block column_$column [list [list $x $column_bottom $narrow_right $strip_top]] \
            "^g_column\\\[$column\\\]\\.u_request/"
        continue
    }
    hold_to_region $block column_$column [list [list $x $column_bottom $narrow_right $strip_top]] \
        "^g_column\\\[$column\\\]\\.(u_request/|u_fill/$narrow_fill)"
    hold_to_region $block lanes_$column [list [list $narrow_right $column_bottom [expr {$x + $bank_width}] $strip_top]] \
        "^g_column\\\[$column\\\]\\.u_fill/(?!$narrow_fill)"
}
# The west-end units need more room than the narrow pins' width gives in the middle rows, and take some of
# the response's, which is sparse.
set west_end_right [expr {$lane_start + 50.0}]
hold_to_region $block west_end [list [list $strip_left $port_top $west_end_right $column_bottom]] \
    {^(u_snoop_queue|u_snoop_table|u_config|u_snoop_credit|u_fill_credit|u_reset_sync|u_reset_distribution)/|^u_miss_arbiter/(?!g_column)}
hold_to_region $block response [list [list $west_end_right $port_top $strip_right $column_bottom]] {^u_response/}

# Spine: each column's return logic in the middle rows, in front of the banks' lanes. Its miss registers
# stand in the channel (for column 0 the margin) west of the column, above, across and below the spine, so
# that their wiring stays out of the spine's horizontal tracks, which the return fills. With a box above
# and one below, the global placer left a third of them in the spine between the boxes, and the legaliser
# then piled them into the rows next to it.
lassign $spine_box spine_left spine_bottom spine_right spine_top
set middle_bottom [expr {$spine_bottom + 6 * $row}]
set middle_top [expr {$spine_top - 6 * $row}]
set halo 1.08
set miss_depth 22.0
# With ICACHE_MISS_REGION = spine the miss registers stand instead in the spine's middle rows from the
# channel to the end of the bank's narrow pins. The payload from the banks' miss pins, 9 to 14 um east of
# the column's edge, then stays in front of the pins, and only the chain to the next column west crosses
# the column's west end, where the spine is fullest.
set miss_region $::env(ICACHE_MISS_REGION)
foreach x $column_x column {0 1 2 3} {
    set channel_left [expr {$column ? [lindex $column_x [expr {$column - 1}]] + $bank_width : $spine_left}]
    set left [expr {$channel_left + ($column ? $halo : 0)}]
    set right [expr {$x - $halo}]
    if {$miss_region eq "spine"} {
        set miss_box [list $left $middle_bottom [expr {$x + $narrow_width}] $middle_top]
    } else {
        set miss_box [list $left [expr {$spine_bottom - $miss_depth}] $right [expr {$spine_top + $miss_depth}]]
    }
    hold_to_region $block miss_$column [list $miss_box] "^u_miss_arbiter/g_column\\\[$column\\\]\\."
    # The westward valid, status and way chain ends in column 0, and its registers (u_return_reduce's own)
    # stand there. Free, top route 7 placed valid in a channel and status[1] in the strip, 506 um from
    # bank 7, and its extraction read -111.4 ps there.
    set pattern [expr {$column ? "^u_return_reduce/g_column\\\[$column\\\]\\."
        : "^u_return_reduce/(g_column\\\[0\\\]\\.|(?!g_column))"}]
    hold_to_region $block return_$column \
        [list [list [expr {$x + $narrow_width}] $middle_bottom [expr {$x + $bank_width}] $middle_top]] $pattern
}

# NORTH MARGIN
# In the north floorplan each column's fill registers stand in the north margin over the column, and drop
# over the far bank to its two banks. Every fill bit climbs above its pin through two repeaters, one in the
# spine and one in the north margin's lowest rows, each held to its lane's width so that the fill runs
# along the north margin only; global_place.tcl inserts them. A lane centred over a channel or over a
# column's return region puts its spine repeaters in that miss or return region, since fences of their
# own in the spine's top rows took the room that the hold repair needs there. Only the lanes over a
# column's narrow pins get a box of their own in those rows, clear of the miss regions.
if {$floorplan eq "north"} {
    set north_bottom [expr {[lindex $row_y 1] + $bank_height + $halo}]
    set climb_top [expr {$north_bottom + 3 * $row}]
    foreach x $column_x column {0 1 2 3} {
        hold_to_region $block fill_$column \
            [list [list $x $climb_top [expr {$x + $bank_width}] [expr {$climb_top + 14 * $row}]]] \
            "^g_column\\\[$column\\\]\\.u_fill/"
    }

    # The top's reset register reaches every register of the top, and from the west end the fill valid
    # registers of column 3 would be about 600 um away. It stands in the spine at the middle of the die
    # instead, beside column 2's narrow pins, which brings every reach under about 350 um.
    set reset_register NULL
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {u_reset_distribution/top_rst_n*} $name] && [regexp {^S?DFF?H} [[$inst getMaster] getName]]} {
            set reset_register $inst
        }
    }
    if {$reset_register eq "NULL"} {
        error "no top reset register u_reset_distribution/top_rst_n"
    }
    set reset_cells [list $reset_register]
    foreach iterm [[[$reset_register findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match u_reset_distribution/* [[$iterm getInst] getName]]} {
            lappend reset_cells [$iterm getInst]
        }
    }
    # With the miss registers in the spine (ICACHE_MISS_REGION = spine) their region already covers that
    # place, and the reset cells join it.
    set reset_x [expr {[lindex $column_x 2] + 2.0}]
    set reset_y [expr {$spine_bottom + $halo + 16 * $row}]
    set group NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[ord::microns_to_dbu $reset_x] >= [$box xMin] && [ord::microns_to_dbu $reset_x] < [$box xMax]
                    && [ord::microns_to_dbu $reset_y] >= [$box yMin] && [ord::microns_to_dbu $reset_y] < [$box yMax]} {
                set group [$block findGroup [$region getName]]
            }
        }
    }
    if {$group eq "NULL"} {
        set group [reserve_region $block reset_top [list [list $reset_x $reset_y [expr {$reset_x + 6.0}] \
            [expr {$reset_y + 4 * $row}]]]]
    }
    foreach inst $reset_cells {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
    }
    puts "top reset register: [llength $reset_cells] instances in region [$group getName] at x = $reset_x, y = $reset_y um"

    # The fill port's flops and inverters are held to the strip's lowest rows under the fill pins. Left
    # free, the global placer drew them up their climbs, and a third of them stood in the spine and the
    # channels, which lengthened the input paths and crowded the spine's free rows.
    set port_left inf
    foreach bterm [$block getBTerms] {
        if {[regexp {^fill_} [$bterm getName]]} {
            set port_left [expr {min($port_left, [ord::dbu_to_microns [[$bterm getBBox] xMin]])}]
        }
    }
    hold_to_region $block fill_port [list [list [expr {$port_left - 1.0}] $strip_bottom $strip_right \
        [expr {$strip_bottom + 4 * $row}]]] {^u_fill_port/}

    set lanes [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^fill_data\[(\d+)\]$} $name -> bit]} {
            set lane [expr {$bit / 8}]
        } elseif {[regexp {^fill_(id|valid|beat|global|error|paddr)\M} $name]} {
            set lane header
        } else {
            continue
        }
        set box [$bterm getBBox]
        dict lappend lanes $lane [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
    set misses {}
    set hosts {}
    foreach column {0 1 2 3} {
        foreach kind {miss return} {
            set box [lindex [[$block findRegion ${kind}_$column] getBoundaries] 0]
            set span [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            lappend hosts [concat ${kind}_$column $span]
            if {$kind eq "miss"} {
                lappend misses $span
            }
        }
    }
    set spine_rows_top [expr {$spine_top - $halo}]
    set pin_pitch 0.528
    dict for {lane edges} $lanes {
        set left [expr {[tcl::mathfunc::min {*}$edges] - $pin_pitch / 2}]
        set right [expr {[tcl::mathfunc::max {*}$edges] + $pin_pitch / 2}]
        reserve_region $block climb_north_$lane [list [list $left $north_bottom $right $climb_top]]

        set centre [expr {($left + $right) / 2}]
        set host ""
        foreach entry $hosts {
            lassign $entry name from to
            if {$centre > $from && $centre < $to} {
                set host $name
            }
        }
        if {$host ne ""} {
            puts [format "climb regions of lane %s: x = %.3f to %.3f um, in the spine in %s" $lane $left $right $host]
            continue
        }

        # the widest part of the lane outside the miss regions
        set pieces [list [list $left $right]]
        foreach miss $misses {
            lassign $miss miss_left miss_right
            set cut {}
            foreach piece $pieces {
                lassign $piece from to
                if {$miss_right <= $from || $miss_left >= $to} {
                    lappend cut $piece
                    continue
                }
                if {$miss_left > $from} { lappend cut [list $from $miss_left] }
                if {$miss_right < $to} { lappend cut [list $miss_right $to] }
            }
            set pieces $cut
        }
        set from 0
        set to 0
        foreach piece $pieces {
            if {[lindex $piece 1] - [lindex $piece 0] > $to - $from} {
                lassign $piece from to
            }
        }
        reserve_region $block climb_spine_$lane [list [list $from [expr {$spine_rows_top - 2 * $row}] $to $spine_rows_top]]
        puts [format "climb regions of lane %s: x = %.3f to %.3f um, in the spine %.3f to %.3f um" \
            $lane $left $right $from $to]
    }
}
