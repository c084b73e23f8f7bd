# SCAN ENABLE
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
# Chain c runs from scan_in[c] through one slice of the top's scan flops, taken west to east, and on into
# chain c of bank 0. Inside a slice the flops follow a nearest-neighbour walk from the scan_in pin.
set block [ord::get_db_block]
set chains 16

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[$inst getLocation] $inst]
    }
    if {[[$inst getMaster] getName] eq "tic_bank" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
        set first_bank $inst
    }
}
if {![info exists first_bank]} {
    error "no instance g_bank\[0\] of tic_bank"
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set left [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    set x [[$pin getBBox] xMin]
    set y [[$pin getBBox] yMin]

    set bank_input [$first_bank findITerm "scan_in\[$chain\]"]
    set net [$bank_input getNet]
    $bank_input disconnect

    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        set left [lreplace $left $best $best]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    $bank_input connect $net
}
puts "scan chains: [llength $flops] flops in $chains chains of up to $per_chain"
