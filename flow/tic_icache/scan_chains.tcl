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
# The top's scan flops go at the tail of each chain, between the last bank's lock-up latch and the scan_out
# port, so that every bank pin keeps the connection of the RTL and only the scan_out ports change. The
# last bank of every chain is the far bank of column 0, so chain c runs from its lock-up latch east through
# the spine and channels, taking every sixteenth scan flop, then back west through the strip, and ends on
# scan_out[c] at the west end.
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
}
set rest [lsort -integer -index 0 $rest]
set strip [lsort -integer -decreasing -index 0 $strip]

for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set net [$port getNet]
    $port disconnect
    $net rename "scan_chain_${chain}_lockup"

    foreach part [list $rest $strip] {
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
    $port connect $net
}
puts "scan chains: [llength $rest] flops in the spine and channels and [llength $strip] in the strip, in $chains chains"
