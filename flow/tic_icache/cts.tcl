# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# CLOCK STRUCTURE
# A path between the top and a bank shares the clock only up to the point where the bank's branch leaves
# the top's, and 5% OCV applies to all that follows. Each column therefore gets one tap in the spine, next
# to its two bank clock pins, and the tap feeds those pins and two roots: one for the column's registers
# in the spine and channels, one for its registers in the strip. The taps hang on a balanced tree along
# the spine, fed by a trunk from the clk pin up the west margin. The tree builder builds only below the
# roots, and post_cts.tcl delays each root until its registers see the clock when the banks' registers do.
source $::env(ICACHE_GEOMETRY)
set block [ord::get_db_block]
set clock [$block findNet clk]
set strip_top [lindex $strip_box 3]
set north_edge [expr {[lindex $row_y 1] + $bank_height}]
# The structure stands in the spine's lowest rows, which begin a halo above the near banks: the
# trunk and the centre in the first, the arms and sides two rows up, the taps and roots two more, so that
# no two of them overlap where their x positions meet (tap 1 and the west arm, for one).
set spine_bottom [ord::microns_to_dbu [lindex $spine_box 1]]
set spine_middle [ord::microns_to_dbu [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]]
set line_y inf
foreach row [[ord::get_db_block] getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set extent [$row getBBox]
    if {$row_y >= $spine_bottom && [$extent xMin] <= $spine_middle && [$extent xMax] >= $spine_middle} {
        set line_y [expr {min($line_y, [ord::dbu_to_microns $row_y])}]
    }
}
set arm_y [expr {$line_y + 2 * 0.27}]
set tap_y [expr {$line_y + 4 * 0.27}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Every buffer of the structure is placed on a site and kept there, so that the placer builds around it.
proc place_clock_buffer {block master name input x y} {
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set x [expr {$origin_x + int(round(double($x - $origin_x) / $step_x)) * $step_x}]
    set y [expr {$origin_y + int(round(double($y - $origin_y) / $step_y)) * $step_y}]
    # Step east, a site at a time, past the tap and end cells of the row.
    set width [$master getWidth]
    set blocked 1
    while {$blocked} {
        set blocked 0
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {[$box yMin] < $y + $step_y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set blocked 1
                set x [expr {$x + $step_x}]
                break
            }
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach candidate [$block getRows] {
        if {[lindex [$candidate getOrigin] 1] == $y} {
            $inst setOrient [$candidate getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $net
}

# TRUNK
set port [$block findBTerm clk]
set pin_x [ord::dbu_to_microns [[$port getBBox] xMin]]
set trunk_x 3.5
set spine_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set net $clock
set stage 0
foreach {x y} [list $pin_x 2.0 $trunk_x 46.0 $trunk_x 90.0 $trunk_x $line_y \
        [expr {$trunk_x + ($spine_x - $trunk_x) / 3}] $line_y [expr {$trunk_x + 2 * ($spine_x - $trunk_x) / 3}] $line_y] {
    set net [place_clock_buffer $block $buffer_master clock_trunk_$stage $net $x $y]
    incr stage
}
set root_net [place_clock_buffer $block $buffer_master clock_centre $net $spine_x $line_y]

# TAPS
# The bank clock pins lie at the west end of each column's interface edges, so the taps stand there.
set taps {}
foreach side {west east} pair {{0 1} {2 3}} {
    lassign $pair first second
    set tap_x {}
    foreach column $pair {
        lappend tap_x [expr {[lindex $column_x $column] - 1.0}]
    }
    set middle [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
    # Each arm of 100 um gets a repeater halfway, which keeps the slew at the side buffers under 40 ps at SS.
    set arm_net [place_clock_buffer $block $buffer_master clock_${side}_arm $root_net \
        [expr {($middle + $spine_x) / 2}] $arm_y]
    set side_net [place_clock_buffer $block $buffer_master clock_$side $arm_net $middle $arm_y]
    foreach column $pair x $tap_x {
        dict set taps $column [place_clock_buffer $block $buffer_master clock_tap_$column $side_net $x $tap_y]
        dict set tap_position $column $x
    }
}

# ROOTS
set roots [dict create]
foreach column {0 1 2 3} {
    set tap [dict get $taps $column]
    set x [dict get $tap_position $column]
    foreach band {spine strip} offset {-2.0 2.0} {
        dict set roots $column,$band [place_clock_buffer $block $buffer_master clock_${band}_$column $tap \
            [expr {$x + $offset}] $tap_y]
    }
}

# NORTH ROOTS
# In the north floorplan the fill registers of each column stand in the north margin. A buffer beside the
# tap drives the clock up the channel west of the column (the west margin for column 0, on the trunk's
# line) to a third root in the north margin's first row, which the tree builder builds from.
set floorplan $::env(ICACHE_FLOORPLAN)
set north_y [expr {$north_edge + 1.08}]
if {$floorplan eq "north"} {
    foreach column {0 1 2 3} {
        set x [dict get $tap_position $column]
        set climb [place_clock_buffer $block $buffer_master clock_climb_$column [dict get $taps $column] \
            [expr {$x - 4.0}] $tap_y]
        set channel_x [expr {$column ? [lindex $column_x $column] - $channel / 2 : $trunk_x}]
        dict set roots $column,north [place_clock_buffer $block $buffer_master clock_north_$column $climb \
            $channel_x $north_y]
    }
}

# SINKS
# A sink belongs to the column whose bank and western channel span its x, and to the strip, the spine or
# (in the north floorplan) the north band by its y. The bank clock pins go on their column's tap.
set bounds {}
foreach column {1 2 3} {
    lappend bounds [ord::microns_to_dbu [expr {[lindex $column_x $column] - $channel}]]
}
set strip_limit [ord::microns_to_dbu $strip_top]
set north_limit [ord::microns_to_dbu $north_edge]
set counts [dict create]
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_trunk_0 [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $bounds {
        if {$x >= $bound} {
            incr column
        }
    }
    $iterm disconnect
    if {[[$inst getMaster] getName] eq "tic_bank"} {
        $iterm connect [dict get $taps $column]
        dict incr counts $column,bank
    } else {
        set band [expr {$y < $strip_limit ? "strip" : "spine"}]
        if {$floorplan eq "north" && $y >= $north_limit} {
            set band north
        }
        $iterm connect [dict get $roots $column,$band]
        dict incr counts $column,$band
    }
}
dict for {key count} [lsort -stride 2 -index 0 $counts] {
    puts "clock sinks $key: $count"
}
foreach column {0 1 2 3} {
    if {![dict exists $counts $column,bank] || [dict get $counts $column,bank] != 2} {
        error "column $column: the tap reaches [expr {[dict exists $counts $column,bank] ? [dict get $counts $column,bank] : 0}] bank clock pins, not 2"
    }
}
detailed_placement

# The structure's buffers are FIRM, and the placer works around them, so a bad position shows only here.
check_placement -verbose
