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
