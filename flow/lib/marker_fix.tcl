# Reroute of the nets that the last detailed route left markers on, on the final routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The design's own global route settings (FASTROUTE_TCL), which the top needs for M7 over its banks
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
}

# MARKERS
# Each marker gives its layer, its box and the nets that it names.
set markers {}
set stream [open $::env(MARKER_REPORT)]
set marker {}
foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
        set marker [dict create type [string trim [string range $line 15 end]] nets {} obstruction 0]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
            dict lappend marker nets $name
        }
        dict set marker obstruction [string match "*obstruction:*" $srcs]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        if {![dict size $marker]} {
            puts "marker fix: ERROR: a box without a violation type in $::env(MARKER_REPORT)"
            exit 1
        }
        dict set marker box [list $x1 $y1 $x2 $y2]
        dict set marker layer $layer
        lappend markers $marker
        set marker {}
    }
}
close $stream
puts "marker fix: [llength $markers] markers in $::env(MARKER_REPORT)"
if {![llength $markers]} {
    exit
}

# KEEP-OUT AND REROUTE
# Against a wide obstruction, such as the bank edge blocks of floorplan.tcl, the router spaces a via's
# landing by the narrow rule (0.032 um on M6) and the check by the wide one (0.072 um), so the same
# marker comes back on every reroute. For the reroute only, the marker's box is blocked on its layer,
# grown across by MARKER_GROW_ACROSS and along by MARKER_GROW_ALONG (um), so that the net takes
# another track.
set block [ord::get_db_block]
set across [ord::microns_to_dbu $::env(MARKER_GROW_ACROSS)]
set along [ord::microns_to_dbu $::env(MARKER_GROW_ALONG)]
set keepouts {}
set names {}
foreach marker $markers {
    foreach name [dict get $marker nets] {
        dict set names $name 1
    }
    if {![dict get $marker obstruction]} continue
    set layer [[ord::get_db_tech] findLayer [dict get $marker layer]]
    lassign [lmap value [dict get $marker box] {ord::microns_to_dbu $value}] x1 y1 x2 y2
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list [expr {$x1 - $across}] [expr {$y1 - $along}] [expr {$x2 + $across}] [expr {$y2 + $along}]]
    } else {
        set box [list [expr {$x1 - $along}] [expr {$y1 - $across}] [expr {$x2 + $along}] [expr {$y2 + $across}]]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
    puts "marker fix: [dict get $marker layer] keep-out $box (dbu) for [dict get $marker nets]"
}

global_route -start_incremental
set destroyed 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} { set net [$block findNet [string map {"\\" ""} $name]] }
    if {$net eq "NULL" || $net eq ""} {
        puts "marker fix: ERROR: no net $name"
        exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "marker fix: $destroyed nets' wires destroyed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_marker_fix_drc.rpt -verbose 1

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
