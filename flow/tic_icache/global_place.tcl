# SCAN ENABLE
# Timing-driven global placement stops with RSZ-2008 when it buffers the scan enable, whose 2,800 sinks are
# still piled in their regions. The net is left alone until global placement ends.
set_dont_touch [get_nets scan_en]

# COLUMN BUFFERS
# The snoop broadcast, the configuration and parity error inputs and the probe answers run between the west
# end of the strip and the banks. Left to themselves they cross the spine, which the return already fills.
# A buffer in each column's strip region splits every such net by column, so that it runs along the strip
# and climbs over that column's near bank, as the fill and the requests do. The buffers and their nets are
# kept from the buffer removal and the repair ahead of and during global placement, and freed after it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inputs {rst_n cfg_tag_check cfg_data_check perr_valid perr_set perr_way probe_valid probe_op probe_tag probe_set
    probe_half probe_array}
set outputs {probe_done probe_status}

set loads [dict create]
set answers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank"} continue
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set column [expr {$bank % 4}]
    foreach iterm [$inst getITerms] {
        set port [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
        if {$port in $inputs} {
            dict lappend loads [list [[$iterm getNet] getName] $column] $iterm
        } elseif {$port in $outputs} {
            lappend answers [list $iterm $column]
        }
    }
}

set count 0
set held {}
dict for {key iterms} $loads {
    lassign $key name column
    set buffer [odb::dbInst_create $block $buffer_master column_buffer_${column}_$count]
    set net [odb::dbNet_create $block column_buffer_${column}_${count}_net]
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$block findGroup column_$column] addInst $buffer
    lappend held $buffer $net [[$buffer findITerm A] getNet]
    incr count
}
foreach answer $answers {
    lassign $answer iterm column
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master column_buffer_${column}_$count]
    set net [odb::dbNet_create $block column_buffer_${column}_${count}_net]
    foreach load [$source getITerms] {
        if {$load ne $iterm} {
            $load disconnect
            $load connect $net
        }
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$block findGroup column_$column] addInst $buffer
    lappend held $buffer $net $source
    incr count
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
puts "column buffers: $count"

# FILL CLIMB
# In the north floorplan every net from the fill port to the column registers, which stand in the north
# margin, gets a repeater in the spine and one in the north margin, both in the regions of the lane whose
# pin feeds the net (floorplan.tcl). The fill then climbs straight up from its pin and spreads along the
# north margin only. Like the column buffers they are held until global placement ends.
if {$::env(ICACHE_FLOORPLAN) eq "north"} {
    proc source_lane {net depth} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^fill_data\[(\d+)\]$} [$bterm getName] -> bit]} {
                return [expr {$bit / 8}]
            }
            if {[regexp {^fill_} [$bterm getName]]} {
                return header
            }
        }
        if {$depth == 0} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {[[$input getMTerm] getName] in {CLK SE SI}} continue
                set lane [source_lane [$input getNet] [expr {$depth - 1}]]
                if {$lane ne ""} {
                    return $lane
                }
            }
        }
        return ""
    }

    set climbs [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^g_column\\?\[\d\\?\]\.u_fill/} [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match u_fill_port/* [[$driver getInst] getName]]} {
                    dict lappend climbs [$net getName] $iterm
                }
            }
        }
    }

    # A lane without a spine region of its own has its spine repeaters in the miss or return region under
    # the centre of its pins.
    set centres [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^fill_data\[(\d+)\]$} [$bterm getName] -> bit]} {
            set lane [expr {$bit / 8}]
        } elseif {[regexp {^fill_(id|valid|beat|global|error|paddr)\M} [$bterm getName]]} {
            set lane header
        } else {
            continue
        }
        set box [$bterm getBBox]
        dict lappend centres $lane [$box xMin] [$box xMax]
    }
    set spine_groups [dict create]
    dict for {lane xs} $centres {
        set group [$block findGroup climb_spine_$lane]
        set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        foreach column {0 1 2 3} {
            foreach kind {miss return} {
                set box [lindex [[$block findRegion ${kind}_$column] getBoundaries] 0]
                if {$group eq "NULL" && $centre > [$box xMin] && $centre < [$box xMax]} {
                    set group [$block findGroup ${kind}_$column]
                }
            }
        }
        if {$group eq "NULL"} {
            error "lane $lane has no region for its spine repeaters"
        }
        dict set spine_groups $lane $group
    }

    set count 0
    set lanes [dict create]
    dict for {name loads} $climbs {
        set source [$block findNet $name]
        set lane [source_lane $source 4]
        if {$lane eq ""} {
            error "fill net $name: no fill pin found behind its driver"
        }
        set spine [odb::dbInst_create $block $buffer_master climb_spine_${lane}_$count]
        set north [odb::dbInst_create $block $buffer_master climb_north_${lane}_$count]
        set spine_net [odb::dbNet_create $block climb_spine_${lane}_${count}_net]
        set north_net [odb::dbNet_create $block climb_north_${lane}_${count}_net]
        [$spine findITerm A] connect $source
        [$spine findITerm Y] connect $spine_net
        [$north findITerm A] connect $spine_net
        [$north findITerm Y] connect $north_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $north_net
        }
        [dict get $spine_groups $lane] addInst $spine
        [$block findGroup climb_north_$lane] addInst $north
        foreach object [list $spine $north $spine_net $north_net $source] {
            $object setDoNotTouch 1
        }
        dict incr lanes $lane
        incr count
    }
    if {$count == 0} {
        error "no net from the fill port to the column registers"
    }
    puts "fill climbs: $count nets, by lane: $lanes"
}
