# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# CLOCK BANDS
# The registers lie in two thin bands, the strip and the spine, with the banks between them. One tree over
# both puts its branch points over the banks, and its leaves in the two bands were 180 ps apart. Each band
# therefore gets a tree of its own from a root buffer at its centre, and the eight bank clock pins a third.
# post_cts.tcl brings the three roots into line.
source $::env(ICACHE_GEOMETRY)
set block [ord::get_db_block]
set strip_top [lindex $strip_box 3]
set clock [$block findNet clk]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set spine_middle [expr {([lindex $spine_box 1] + [lindex $spine_box 3]) / 2}]
set die_middle [expr {([lindex $strip_box 0] + [lindex $strip_box 2]) / 2}]

set roots [dict create]
foreach band {strip spine banks} \
        y [list [expr {([lindex $strip_box 1] + $strip_top) / 2}] $spine_middle $spine_middle] {
    set root [odb::dbInst_create $block $root_master clock_${band}_root]
    set net [odb::dbNet_create $block clock_$band]
    $net setSigType CLOCK
    [$root findITerm A] connect $clock
    [$root findITerm Y] connect $net
    $root setLocation [ord::microns_to_dbu $die_middle] [ord::microns_to_dbu $y]
    $root setPlacementStatus PLACED
    dict set roots $band $net
}
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_*_root [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getName] eq "tic_bank"} {
        set band banks
    } elseif {$y < [ord::microns_to_dbu $strip_top]} {
        set band strip
    } else {
        set band spine
    }
    $iterm disconnect
    $iterm connect [dict get $roots $band]
}
dict for {band net} $roots {
    puts "clock band $band: [expr {[llength [$net getITerms]] - 1}] sinks"
}
detailed_placement
