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

# WIRES ACROSS THE SPINE AND THE STRIP
# A net crosses a cut when one of its guides on a horizontal layer spans the cut line inside the band.
source $::env(ICACHE_GEOMETRY)
set block [ord::get_db_block]
set horizontal {M2 M4 M6}
set step [ord::microns_to_dbu 2.0]
foreach band {strip spine} box [list $strip_box $spine_box] {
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
