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
    set group [odb::dbGroup_create $region $name]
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
foreach x $column_x column {0 1 2 3} {
    set narrow_right [expr {$x + $narrow_width}]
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
    hold_to_region $block return_$column \
        [list [list [expr {$x + $narrow_width}] $middle_bottom [expr {$x + $bank_width}] $middle_top]] \
        "^u_return_reduce/g_column\\\[$column\\\]\\."
}
