# Two repairs of the timing ECO (lib/eco_timing.tcl) that the resizer does not make: hold delay taken back
# from port inputs that have more hold slack than they need, and a later clock for a register that setup
# repair left short. Both act on the flow's two-corner view: a pin's late arrival is the slow corner's and
# its early arrival the fast corner's, and slack_max and slack_min are the worst over both corners.
# Times are in the constraints' unit, ps.

# The pins of an instance's signal inputs and outputs
proc eco_signal_iterm {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc eco_is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $cell]} { return 0 }
    return [get_property [lindex $cell 0] is_buffer]
}

# HOLD DELAY ON PORT INPUTS
# The chain of single-load buffers that an input port drives, up to the first pin that is not one: a list of
# instances, port side first.
proc eco_port_chain {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || $bterm eq ""} { return {} }
    set net [$bterm getNet]
    set chain {}
    while {$net ne "NULL" && [llength [$net getBTerms]] <= 1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![eco_is_buffer $inst]} break
        lappend chain $inst
        set out [eco_signal_iterm $inst 1]
        if {$out eq ""} break
        set net [$out getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
    }
    return $chain
}

# The delay that a buffer adds at the slow corner's late arrivals (setup) and at the fast corner's early
# ones (hold), its output wire included, the smaller of rise and fall for setup and the larger for hold
proc eco_buffer_delays {inst} {
    set a [get_pins [$inst getName]/[[[eco_signal_iterm $inst 0] getMTerm] getName]]
    set y [get_pins [$inst getName]/[[[eco_signal_iterm $inst 1] getMTerm] getName]]
    set load [lindex [lmap iterm [[[eco_signal_iterm $inst 1] getNet] getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set z [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set gain inf
    set cost 0
    foreach edge {rise fall} {
        set gain [expr {min($gain, [get_property $z arrival_max_$edge] - [get_property $a arrival_max_$edge])}]
        set cost [expr {max($cost, [get_property $z arrival_min_$edge] - [get_property $a arrival_min_$edge])}]
    }
    return [list $gain $cost]
}

# The hold repair's buffers (hold*) on a port's chain, each with its delays, cheapest in hold first
proc eco_port_candidates {chain} {
    set candidates {}
    foreach inst $chain {
        if {![string match hold* [$inst getName]]} continue
        lappend candidates [list $inst {*}[eco_buffer_delays $inst]]
    }
    return [lsort -real -index 2 $candidates]
}

# The input ports whose setup slack is under the target and whose chain holds at least one of the hold
# repair's buffers: {port setup hold chain}
proc eco_port_shortfall {target} {
    set short {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {$setup in {"" INF -INF} || $hold in {"" INF -INF} || $setup >= $target} continue
        # A port that starts no timed path (unread address bits) has a slack_max of its own making.
        set path [find_timing_paths -from $port -path_delay max]
        if {![llength $path]} continue
        set setup [expr {[[lindex $path 0] slack] * 1e12}]
        if {$setup >= $target} continue
        set chain [eco_port_chain $name]
        if {![llength [lsearch -all -inline -glob [lmap inst $chain {$inst getName}] hold*]]} continue
        lappend short [list $name $setup $hold $chain]
    }
    return $short
}

# A buffer taken out: its loads join its input net, which is returned so that it can be routed again.
# OpenROAD's remove_buffers keeps a buffer that a port drives, so the netlist is edited here.
proc eco_remove_buffer {inst} {
    set in_net [[eco_signal_iterm $inst 0] getNet]
    set out_net [[eco_signal_iterm $inst 1] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    foreach iterm $loads { $iterm connect $in_net }
    return $in_net
}

# ECO_PORT_SETUP_TARGET (ps): an input port whose setup slack is under it loses the hold repair's buffers
# on its chain, the cheapest in hold first, while its hold slack stays at ECO_PORT_HOLD_GUARD (ps) or more.
# Returns the names of the nets that lost a buffer.
proc eco_trim_port_hold {target guard} {
    set nets {}
    set removed 0
    set ports 0
    foreach entry [eco_port_shortfall $target] {
        lassign $entry port setup hold chain
        set taken {}
        foreach candidate [eco_port_candidates $chain] {
            if {$setup >= $target} break
            lassign $candidate inst gain cost
            if {$hold - $cost < $guard} continue
            set name [$inst getName]
            dict set nets [[eco_remove_buffer $inst] getName] 1
            set setup [expr {$setup + $gain}]
            set hold [expr {$hold - $cost}]
            lappend taken [format "%s (%.1f/%.1f)" $name $gain $cost]
            incr removed
        }
        if {[llength $taken]} { incr ports }
        puts [format "eco: port %s: setup %.1f, hold %.1f after taking out %s" $port $setup $hold \
            [expr {[llength $taken] ? [join $taken ", "] : "nothing"}]]
    }
    puts "eco: port hold trim: $removed buffers taken out on $ports ports"
    return [dict keys $nets]
}

# A LATER CLOCK FOR A SHORT REGISTER
# ECO_USEFUL_SKEW (a count): up to that many registers whose setup slack stays under ECO_SETUP_MARGIN after
# repair get one ECO_SKEW_CELL (default BUFx4f_ASAP7_75t_L, the delay cell of the top's clock balance) in
# front of their clock pin, where the paths from them have at least ECO_SKEW_OUT_SLACK ps (default 100) of
# setup slack and the functional paths into them ECO_SKEW_HOLD_SLACK ps (default 30) of hold slack. The
# hold repair that follows mends their scan inputs.
proc eco_useful_skew {count margin out_slack hold_slack cell} {
    set master [lindex [get_lib_cells */$cell] 0]
    set skewed {}
    set ends [find_timing_paths -path_delay max -group_path_count [expr {4 * $count}] -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set candidates {}
    foreach end $ends {
        lappend candidates [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
    foreach candidate $candidates {
        if {[llength $skewed] >= $count} break
        lassign $candidate pin_name slack
        set pin [get_pins $pin_name]
        set inst [get_cells -of_objects $pin]
        set clock_pins [get_pins -quiet -of_objects $inst -filter "is_clock"]
        if {[llength $clock_pins] != 1} continue
        set clock_pin [lindex $clock_pins 0]
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {![llength $outputs]} continue
        set worst_out inf
        foreach out $outputs {
            set value [get_property $out slack_max]
            if {$value ni {"" INF -INF}} { set worst_out [expr {min($worst_out, $value)}] }
        }
        set worst_hold inf
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            # The scan pins' hold paths are the shift chain's, which hold repair mends with a buffer at no cost
            # to a functional path.
            if {[get_property $input is_clock] || [get_property $input lib_pin_name] in {SI SE}} continue
            set value [get_property $input slack_min]
            if {$value ni {"" INF -INF}} { set worst_hold [expr {min($worst_hold, $value)}] }
        }
        set name [get_full_name $inst]
        if {$worst_out < $out_slack || $worst_hold < $hold_slack} {
            puts [format "eco: skew: %s (%.1f ps) kept: paths out %.1f ps, hold in %.1f ps" $name $slack $worst_out $worst_hold]
            continue
        }
        set net [get_nets -of_objects $clock_pin]
        set index [llength $skewed]
        insert_buffer -net $net -load_pins $clock_pin -buffer_cell $master \
            -buffer_name eco_skew_$index -net_name eco_skew_$index
        lappend skewed $name
        puts [format "eco: skew: %s (%.1f ps) clocked later by eco_skew_%d: paths out %.1f ps, hold in %.1f ps" \
            $name $slack $index $worst_out $worst_hold]
    }
    puts "eco: useful skew: [llength $skewed] registers clocked later"
    return $skewed
}
