proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc cannot_run {text} {
    puts "ERROR: $text"
    exit 2
}

proc readable {path} {
    if {![file readable $path]} { cannot_run "cannot read $path" }
    return $path
}

# Text that a report command prints, for parsing.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set root [setting FLAT_ROOT [pwd]]
set top [setting FLAT_TOP $root/build/signoff/tic_icache]
set bank [setting FLAT_BANK $root/build/signoff/tic_bank]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set sdc [setting FLAT_SDC $root/constraints/tic_icache_$mode.sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set path_count [setting FLAT_PATHS 10]
set gate_fix [setting FLAT_GATE_FIX 1]
set liberty_dir [setting FLAT_LIBERTY_DIR $root/build/timing/liberty]
set banks 8

if {$corner ni {SS FF}} { cannot_run "corner $corner: SS or FF" }
if {$mode ni {func shift}} { cannot_run "mode $mode: func or shift" }
puts "flat timing: mode $mode, corner $corner"
puts "top $top\nbank $bank\nsdc $sdc"

if {[catch {

# LIBERTY
# Every threshold flavour is read, so that a cell of any flavour links. The
# SEQ files are read as copies from scripts/gate_liberty.sh, the project's one
# definition of the clock gates' correction: as installed, a gate whose SE is
# held at 1 (shift mode) passes no rising edge in OpenSTA, and the registers
# behind it lose their clock. FLAT_GATE_FIX=0 reads them as installed, for the
# bad-input case only.
sta::suppress_msg_id 1212
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner]
        if {$gate_fix && [string match *_SEQ_* $library]} {
            set copy $liberty_dir/[file tail $library]
            if {[catch {exec $root/scripts/gate_liberty.sh [readable $library] $copy} message]} {
                cannot_run "the clock gates' correction of $library: $message"
            }
            set library $copy
        }
        lappend libraries $library
    }
}
lappend libraries $platform/lib/NLDM/fakeram_32x46.lib $platform/lib/NLDM/fakeram7_256x34.lib
puts "liberty: SEQ [expr {$gate_fix ? "with the clock gates' correction (scripts/gate_liberty.sh)" : "as installed"}]"
foreach library $libraries {
    read_liberty [readable $library]
}

# NETLISTS
# The bank is linked as its netlist, so every bank register is a leaf of the flat design.
read_verilog [readable $bank/layout/final.v]
read_verilog [readable $top/layout/final.v]
link_design tic_icache

set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    incr leaves
    if {[$inst liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])" }
}
set bank_instances [get_cells -hierarchical * -filter "ref_name == tic_bank"]
puts "linked: $leaves leaf cells, [llength $bank_instances] bank instances"
if {[llength $bank_instances] != $banks} { cannot_run "[llength $bank_instances] instances of tic_bank, $banks expected" }
foreach inst $bank_instances {
    if {![get_property $inst is_hierarchical]} { cannot_run "[get_full_name $inst] is linked to a timing view, not to the bank netlist" }
}
if {[llength $unlinked]} {
    puts [join [lrange $unlinked 0 19] \n]
    cannot_run "[llength $unlinked] cells have no timing view"
}

# PARASITICS
# The bank's nets join the top's at the bank pins, so the top is read first.
proc read_parasitics {} {
    global top bank corner banks
    read_spef [readable $top/parasitics/$corner.spef]
    for {set index 0} {$index < $banks} {incr index} {
        read_spef -path "g_bank\\\[$index\\\].u_bank" [readable $bank/parasitics/$corner.spef]
    }
}
read_parasitics

# A driver without a load (a spare macro output, an unread input port) times
# no path, so only loaded nets count against the allowance.
set allowance [setting FLAT_UNANNOTATED 0]
set report [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { cannot_run "no parasitic annotation summary" }
set loaded {}
set idle 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        cannot_run "unannotated driver $name not found in the design"
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {[llength $net] && [get_ports -quiet -of_objects $net] ne "" && [get_property [lindex [get_ports -of_objects $net] 0] direction] eq "output"} {
        incr loads
    }
    if {$loads} { lappend loaded $name } else { incr idle }
}
if {[llength $loaded] + $idle != $count} { cannot_run "parsed [expr {[llength $loaded] + $idle}] of $count unannotated drivers" }
puts "parasitics: $count drivers unannotated, $idle of them without a load, [llength $loaded] loaded (allowance $allowance)"
if {[llength $loaded] > $allowance} {
    puts [join [lrange $loaded 0 19] \n]
    cannot_run "[llength $loaded] loaded nets have no parasitics"
}

# CONSTRAINTS
# The top's constraints pick the mode by file, the bank's by SIGNOFF_MODE.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
set ::clock_tree_built 1
source [readable $sdc]
set_propagated_clock [all_clocks]

# OpenSTA times a load set after the parasitics wrongly until they are read
# again, and the constraints set the port loads. The top's read again alone
# moved the clock arrival at every bank register by several nanoseconds, so
# all are read again in the same order.
read_parasitics

# The top's constraints derate the bank as a view; in the flat design its
# SRAM macros, which have a typical view only, get the bank's 10% instead.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_32x46}]

# SCAN ENABLE
# In func mode the constraints hold scan_en at 0. Every scan flop's SE pin
# must see that constant, or the flat run times the scan muxes' shift paths
# as functional ones. The SI and lock-up latch checks carry no condition on
# SE in the kit's views, so they stay timed in both modes, on the same paths.
set scan_pins [get_pins -quiet -hierarchical */SE]
set held 0
foreach pin $scan_pins {
    if {[sta::pin_sim_logic_value $pin] eq "0"} { incr held }
}
puts "scan enable: $held of [llength $scan_pins] SE pins held at 0 by case analysis"
if {$mode eq "func" && $held != [llength $scan_pins]} {
    cannot_run "case analysis of scan_en reaches only $held of [llength $scan_pins] SE pins"
}

# CLOCK ARRIVAL
# The top's constraints count the port budgets from the mean arrival over
# every register of the flat design, banks included, where the top's sign-off
# counts its own registers alone. Both means are shown.
# Every register clock pin must be timed: one that no clock edge reaches has
# no setup or hold check and drops out of the mean arrival, so the run fails
# on it in either mode.
set arrivals {top {} bank {}}
set unclocked {}
set register_clocks [all_registers -clock_pins]
foreach pin $register_clocks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early in {"" INF -INF} || $late in {"" INF -INF}} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set level [expr {[regexp {^g_bank\[\d\]\.u_bank/} [get_full_name $pin]] ? "bank" : "top"}]
    dict lappend arrivals $level [expr {($early + $late) / 2.0}]
}
dict for {level values} $arrivals {
    if {![llength $values]} { cannot_run "no clock reaches a $level register" }
    puts [format "clock arrival, %s registers: %d, min %.1f, mean %.1f, max %.1f ps" $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
foreach key [array names ::clock_arrival::chosen] {
    puts "port budgets count from [lindex [split $key ,] 1]"
}
puts "register clock pins: [expr {[llength $register_clocks] - [llength $unclocked]}] timed of [llength $register_clocks]"
if {[llength $unclocked]} {
    puts "[llength $unclocked] register clock pins see no clock edge and are not timed, among them:"
    puts "  [join [lrange [lsort $unclocked] 0 9] "\n  "]"
}

# PATHS
# The side of a bank edge that a pin lies on: the bank's index, or top.
proc side {name} {
    if {[regexp {^g_bank\[(\d)\]\.u_bank/} $name -> index]} { return $index }
    return top
}

# OpenSTA frees the paths of one search at the next, so each is read at once
# into {slack startpoint endpoint}, the slack in seconds.
proc records {ends} {
    lmap end $ends { list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] }
}

# Every path across a bank edge starts and ends at registers on both sides of it.
proc crosses {record} {
    expr {[side [lindex $record 1]] ne [side [lindex $record 2]]}
}

proc show {title records} {
    puts "\n$title"
    if {![llength $records]} {
        puts "  none"
        return
    }
    puts [format "  %9s  %-64s  %s" "slack ps" startpoint endpoint]
    foreach record $records {
        lassign $record slack start end
        puts [format "  %9s  %-64s  %s" [ps $slack] $start $end]
    }
}

# Endpoints on either side of each bank edge: the bank's input registers and
# the top's registers that take the bank's outputs. A path that crosses the
# edge ends at one of them. The clock and the scan enable, which is held in
# both modes, are left out.
set edge_pins {}
foreach inst $bank_instances {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni {clk scan_en}} { lappend edge_pins $pin }
    }
}
set edge_ends [get_fanout -from $edge_pins -endpoints_only -flat -trace_arcs enabled]
puts "bank edges: [llength $edge_pins] pins, [llength $edge_ends] endpoints behind them"

# Setup is judged at SS, hold at both corners.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set verdicts {}
foreach check $checks {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set started [clock seconds]
    set worst [records [find_timing_paths -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
        -sort_by_slack]]
    if {![llength $worst]} { cannot_run "no $name path was timed" }
    set slack [lindex $worst 0 0]
    set tns [sta::total_negative_slack_cmd $check]
    set violating [sta::endpoint_violation_count $check]

    # The worst path into each edge endpoint counts where it starts on the
    # other side of the edge.
    set across {}
    set crossing 0
    foreach record [records [find_timing_paths -path_delay $check -to $edge_ends -group_path_count [llength $edge_ends] \
                                -endpoint_path_count 1 -sort_by_slack]] {
        if {![crosses $record]} continue
        if {[llength $across] < $path_count} { lappend across $record }
        if {[lindex $record 0] < 0} { incr crossing }
    }
    puts [format "\n%s: worst slack %s ps, TNS %s ps, %d violating endpoints, %d violating paths across a bank edge (%d s)" \
        $name [ps $slack] [ps $tns] $violating $crossing [expr {[clock seconds] - $started}]]
    show "$name, worst paths" $worst
    show "$name, worst paths across a bank edge" $across
    lappend verdicts [list $name $slack $violating]
}

} message]} {
    cannot_run "flat timing stopped: $message"
}

# VERDICT
set failed 0
if {[llength $unclocked]} {
    puts "FAIL: $mode $corner: [llength $unclocked] of [llength $register_clocks] register clock pins are not timed"
    set failed 1
}
foreach verdict $verdicts {
    lassign $verdict name slack count
    if {$count} {
        puts "FAIL: $mode $corner $name: $count endpoints violate, worst [ps $slack] ps"
        set failed 1
    }
}
if {$failed} { exit 1 }
puts "PASS: $mode $corner, [llength $register_clocks] register clock pins timed, [join [lmap verdict $verdicts { format "%s %s ps" [lindex $verdict 0] [ps [lindex $verdict 1]] }] {, }]"
exit 0
