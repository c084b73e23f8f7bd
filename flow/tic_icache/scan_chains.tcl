# SCAN ENABLE AND COLUMN BUFFERS
set block [ord::get_db_block]
unset_dont_touch [get_nets scan_en]
foreach inst [$block getInsts] {
    if {[string match column_buffer_* [$inst getName]]} {
        foreach object [list $inst [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
            $object setDoNotTouch 0
        }
    }
}

# SCAN CHAINS
# Every chain runs east through the strip and back west through the spine, so that it starts next to its
# scan_in pin at the west end and ends next to bank 0, without a long hop. Chain c takes every sixteenth
# scan flop of the strip from west to east, then every sixteenth of the rest from east to west, and goes
# on into chain c of bank 0.
source $::env(ICACHE_GEOMETRY)
set chains 16
set strip_top [ord::microns_to_dbu [lindex $strip_box 3]]

set strip {}
set rest {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        if {$y < $strip_top} {
            lappend strip [list $x $inst]
        } else {
            lappend rest [list $x $inst]
        }
    }
    if {[[$inst getMaster] getName] eq "tic_bank" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
        set first_bank $inst
    }
}
if {![info exists first_bank]} {
    error "no instance g_bank\[0\] of tic_bank"
}
set strip [lsort -integer -index 0 $strip]
set rest [lsort -integer -decreasing -index 0 $rest]

for {set chain 0} {$chain < $chains} {incr chain} {
    set bank_input [$first_bank findITerm "scan_in\[$chain\]"]
    set net [$bank_input getNet]
    $bank_input disconnect

    foreach part [list $strip $rest] {
        for {set index $chain} {$index < [llength $part]} {incr index $chains} {
            set inst [lindex $part $index 1]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }
    }
    $bank_input connect $net
}
puts "scan chains: [llength $strip] flops in the strip and [llength $rest] in the spine and channels, in $chains chains"
