# SCAN ENABLE, COLUMN BUFFERS AND FILL CLIMBS
set block [ord::get_db_block]
unset_dont_touch [get_nets scan_en]
foreach inst [$block getInsts] {
    if {[string match column_buffer_* [$inst getName]] || [string match climb_* [$inst getName]]} {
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
# scan_out[c] at the west end. In the north floorplan the chain climbs to the north margin at the east end
# of the spine, runs west through every other one of its flops there and back east through the rest, and
# drops to the east end of the strip. The first hop from the latch, which opens at the falling edge, then
# stays short. A flop in no region is a port flop, which the legaliser puts in the strip even where the
# global placer has pulled it up towards a climb.
source $::env(ICACHE_GEOMETRY)
set chains 16
set strip_top [ord::microns_to_dbu [lindex $strip_box 3]]
set north_bottom [ord::microns_to_dbu [expr {[lindex $row_y 1] + $bank_height}]]
set floorplan $::env(ICACHE_FLOORPLAN)

set strip {}
set rest {}
set north {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        if {$y < $strip_top} {
            lappend strip [list $x $inst]
        } elseif {$floorplan eq "north" && [$inst getGroup] eq "NULL"} {
            lappend strip [list $x $inst]
        } elseif {$floorplan eq "north" && $y >= $north_bottom} {
            lappend north [list $x $inst]
        } else {
            lappend rest [list $x $inst]
        }
    }
}
set rest [lsort -integer -index 0 $rest]
set strip [lsort -integer -decreasing -index 0 $strip]
set north [lsort -integer -decreasing -index 0 $north]

for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    # The flow has buffered the port, so the chain starts at that buffer's input, the last latch's output,
    # and ends on it again. The port then stays behind its buffer, apart from the last flop's other loads.
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    $net rename "scan_chain_${chain}_lockup"

    set order {}
    for {set index $chain} {$index < [llength $rest]} {incr index $chains} {
        lappend order [lindex $rest $index 1]
    }
    set back {}
    for {set index $chain} {$index < [llength $north]} {incr index $chains} {
        if {(($index - $chain) / $chains) % 2} {
            set back [linsert $back 0 [lindex $north $index 1]]
        } else {
            lappend order [lindex $north $index 1]
        }
    }
    set order [concat $order $back]
    for {set index $chain} {$index < [llength $strip]} {incr index $chains} {
        lappend order [lindex $strip $index 1]
    }

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    [$buffer findITerm A] connect $net
}
puts "scan chains: [llength $rest] flops in the spine and channels and [llength $strip] in the strip, in $chains chains"
if {$floorplan eq "north"} {
    puts "scan chains: [llength $north] flops in the north margin"
}
