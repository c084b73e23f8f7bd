set results $::env(ICACHE_BUILD)/results/asap7/tic_icache/base
set reports $::env(ICACHE_BUILD)/reports/asap7/tic_icache/base

foreach library $::env(ICACHE_LIBS) {
    read_liberty $library
}
read_db $results/3_place.odb
read_sdc $::env(ICACHE_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file dirname [info script]]/setup.tcl

# FIRST GLOBAL ROUTE
# Only three rip-up rounds are run, since each takes minutes on an overflowed top and the first result is judged.
global_route -congestion_report_file $reports/congestion_3_place.rpt -allow_congestion -congestion_iterations 3 \
    -verbose

# WIRES ACROSS THE STRIP, THE SPINE AND THE NORTH MARGIN
# A net crosses a cut when one of its guides on a horizontal layer spans the cut line inside the band.
source $::env(ICACHE_GEOMETRY)
set block [ord::get_db_block]
set horizontal {M2 M4 M6}
set step [ord::microns_to_dbu 2.0]
set core [$block getCoreArea]
set north_box [list [lindex $strip_box 0] [expr {[lindex $row_y 1] + $bank_height}] [lindex $strip_box 2] \
    [ord::dbu_to_microns [$core yMax]]]
foreach band {strip spine north} box [list $strip_box $spine_box $north_box] {
    lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
    set crossings [dict create]
    set names [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set spans {}
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni $horizontal} continue
            set shape [$guide getBox]
            if {[$shape yMax] <= $bottom || [$shape yMin] >= $top} continue
            lappend spans [list [$shape xMin] [$shape xMax]]
        }
        set seen {}
        foreach span $spans {
            lassign $span from to
            for {set cut [expr {$left + $step * (($from - $left) / $step + 1)}]} {$cut < $to} {incr cut $step} {
                if {[dict exists $seen $cut]} continue
                dict set seen $cut 1
                dict incr crossings $cut
                dict lappend names $cut [$net getName]
            }
        }
    }
    set busiest 0
    set where 0
    dict for {cut count} $crossings {
        if {$count > $busiest} {
            set busiest $count
            set where $cut
        }
    }
    set tracks 0
    foreach layer $horizontal {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        foreach y [$grid getGridY] {
            if {$y > $bottom && $y < $top} { incr tracks }
        }
    }
    puts [format "%s: busiest cut at x = %.1f um with %d nets across, against %d horizontal tracks (M2, M4, M6)" \
        $band [ord::dbu_to_microns $where] $busiest $tracks]

    # nets at the busiest cut by name, indices and generated suffixes taken off
    set groups [dict create]
    foreach name [dict get $names $where] {
        set plain [regsub -all {\\?\[\d+\\?\]|net\d+|_\d+_|place\d+|split\d+} [string map {\\ ""} $name] ""]
        dict incr groups $plain
    }
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        if {$count >= 4} { puts [format "  %5d %s" $count $group] }
    }
}

# M7 OVER THE BANKS
# Nets whose M7 guides cross the middle of each bank, against the M7 tracks over it.
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set banks_m7 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tic_bank"} {
        lappend banks_m7 [list [string map {\\ ""} [$inst getName]] $inst]
    }
}
set banks_m7 [lsort -index 0 $banks_m7]
set over_bank [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} continue
        set shape [$guide getBox]
        foreach entry $banks_m7 {
            lassign $entry name inst
            set box [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$name ni $seen && [$shape yMin] < $middle && [$shape yMax] > $middle
                    && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
                lappend seen $name
                dict incr over_bank $name
            }
        }
    }
}
foreach entry $banks_m7 {
    lassign $entry name inst
    set box [$inst getBBox]
    set count 0
    foreach x $tracks {
        if {$x > [$box xMin] && $x < [$box xMax]} { incr count }
    }
    puts [format "M7 over %s (%s row, x = %.1f um): %d nets across its middle, against %d tracks" $name \
        [expr {[$inst getOrient] eq "MX" ? "near" : "far"}] [ord::dbu_to_microns [$box xMin]] \
        [expr {[dict exists $over_bank $name] ? [dict get $over_bank $name] : 0}] $count]
}

# OVERFLOW BY AREA
# The router's report lists each congested tile with its overflow. The tiles are sorted into the strip,
# the spine, the banks (both rows), the channels between and beside the banks and the north margin.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tic_bank"} {
        set box [$inst getBBox]
        lappend banks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
}
set report [open $reports/congestion_3_place.rpt]
set overflow [dict create]
set direction ""
while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\w+)} $line -> kind]} {
        set direction $kind
    } elseif {[regexp {overflow:(\d+)} $line -> amount]} {
        set tile_overflow $amount
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set area channels
        if {$y < [lindex $strip_box 3]} {
            set area strip
        } elseif {$y >= [lindex $spine_box 1] && $y < [lindex $spine_box 3]} {
            set area spine
        } elseif {$y >= [lindex $row_y 1] + $bank_height} {
            set area north
        } else {
            foreach box $banks {
                lassign $box left bottom right top
                if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                    set area banks
                }
            }
        }
        dict incr overflow "$area [string tolower $direction]" $tile_overflow
    }
}
close $report
foreach key [lsort [dict keys $overflow]] {
    puts [format "overflow of the listed tiles, %-22s %7d" $key [dict get $overflow $key]]
}
