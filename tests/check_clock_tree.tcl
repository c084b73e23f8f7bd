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

# Early and late insertion that a block's Liberty view gives its clock pin
# (min_clock_tree_path and max_clock_tree_path), in the library's time unit.
proc view_insertion {library cell pin} {
    set text [read [set channel [open $library]]]
    close $channel
    set start [string first "cell ($cell)" $text]
    if {$start < 0} { set start [string first "cell (\"$cell\")" $text] }
    if {$start < 0} { cannot_run "$library has no cell $cell" }
    set found {}
    foreach side {min max} {
        set values {}
        set at $start
        while {[set at [string first "timing_type : ${side}_clock_tree_path" $text $at]] >= 0} {
            set group [string range $text $at [string first "\}\n" $text [string first "values" $text $at]]]
            regexp {values\s*\(([^;]*)\)\s*;} $group -> numbers
            foreach number [regexp -all -inline {[-0-9.eE+]+} [string map {\" " " , " " \\ " "} $numbers]] {
                lappend values $number
            }
            incr at
        }
        if {[llength $values]} { dict set found $side [tcl::mathfunc::${side} {*}$values] }
    }
    if {[dict size $found] == 1} { cannot_run "$library gives only one side of the clock tree path of $cell/$pin" }
    return $found
}

# The root buffer of the branch that clocks a pin: the first clock_BAND_N
# buffer found walking back along the clock net's drivers, for the bands in
# root_bands.
proc clock_root {name} {
    set iterm [[sta::sta_to_db_inst [[get_pins $name] instance]] findITerm [get_property [get_pins $name] lib_pin_name]]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp "^clock_([join $::root_bands |])_\\d\$" [$inst getName]]} { return [$inst getName]/Y }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set root [setting CLOCK_ROOT [pwd]]
set database [setting CLOCK_ODB $root/build/flow/tic_bank/results/asap7/tic_bank/base/4_cts.odb]
set sdc [setting CLOCK_SDC $root/constraints/tic_bank.sdc]
set corner [setting CLOCK_CORNER SS]
set spef [setting CLOCK_SPEF ""]
set block_views [setting CLOCK_BLOCK_VIEWS ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# The sign-off's rule for clocks at port registers on ASAP7: every such
# register within 5% of the period or 30 ps of the mean, whichever is larger.
set limit_percent [setting CLOCK_LIMIT_PERCENT 5]
set limit_ps [setting CLOCK_LIMIT_PS 30]

if {$corner ni {SS FF}} { cannot_run "corner $corner: SS or FF" }
puts "clock tree at port registers: [file tail $database], corner $corner, mode func"
puts "database $database\nsdc $sdc"

if {[catch {

# LIBERTY
sta::suppress_msg_id 1212
foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner]]
    }
}
read_liberty [readable $platform/lib/NLDM/fakeram_32x46.lib]
read_liberty [readable $platform/lib/NLDM/fakeram7_256x34.lib]

# Hardened blocks at the top, each as CELL=LIBERTY
set blocks {}
foreach view $block_views {
    lassign [split $view =] cell library
    read_liberty [readable $library]
    dict set blocks $cell $library
}

# DESIGN
read_db [readable $database]
set unlinked {}
foreach inst [get_cells *] {
    if {[$inst liberty_cell] ne "NULL"} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} continue
    lappend unlinked [$master getName]
}
if {[llength $unlinked]} { cannot_run "cells without a timing view: [lsort -unique $unlinked]" }

# PARASITICS
# Without extracted parasitics the wires are estimated from placement, the
# clock wires on M5, where the tree is routed.
if {$spef ne ""} {
    read_spef [readable $spef]
    puts "parasitics $spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source [readable $sdc]
set clock [lindex [all_clocks] 0]
if {$clock eq "" || [get_property $clock is_virtual]} { cannot_run "no clock in $sdc" }
set_propagated_clock [all_clocks]
set period [get_property $clock period]
puts "clock [get_name $clock], period $period ps"

# A built tree drives its sinks through buffers; a bare clock net is no tree.
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} { incr buffers }
}
if {!$buffers} { cannot_run "the database has no clock buffers: the clock tree is not built" }

# PORT REGISTERS
# Registers that capture an input or launch an output, through any logic.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
    lappend data_inputs $port
}
set clock_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set clock_pins [get_full_name $candidate] input
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name] && [dict get $clock_pins $name] ne "output"} {
        dict set clock_pins $name both
    } else {
        dict set clock_pins $name output
    }
}

# Block clock pins count as sinks, with the mean latency of the block's
# registers after its clock pin, which the block's views flow writes beside
# the Liberty view (NAME.latency), and else the insertion that the view gives.
set internal {}
set block_pins {}
foreach inst [get_cells -quiet * -filter "is_hierarchical == 0"] {
    set cell [get_property $inst ref_name]
    if {![dict exists $blocks $cell]} continue
    set pin [get_pins [get_full_name $inst]/clk]
    dict set clock_pins [get_full_name $pin] block
    lappend block_pins [get_full_name $pin]
    set latency_file [file rootname [dict get $blocks $cell]].latency
    if {[file exists $latency_file]} {
        set fields [read [set channel [open $latency_file]]]
        close $channel
        if {![dict exists $fields mean]} { cannot_run "$latency_file gives no mean latency" }
        dict set internal [get_full_name $pin] [dict create min [dict get $fields mean] max [dict get $fields mean]]
    } else {
        dict set internal [get_full_name $pin] [view_insertion [dict get $blocks $cell] $cell clk]
    }
}
if {![dict size $clock_pins]} { cannot_run "no register on a port path" }

# ARRIVALS
# The arrival of a sink is midway between the early and the late arrival of
# the clock's rising edge at its pin, as the port budgets take it.
set arrivals {}
set kinds {}
dict for {name kind} $clock_pins {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early in {"" INF -INF} || $late in {"" INF -INF}} { cannot_run "no clock arrival at $name" }
    if {[dict exists $internal $name]} {
        set view [dict get $internal $name]
        if {[dict size $view]} {
            set early [expr {$early + [dict get $view min]}]
            set late [expr {$late + [dict get $view max]}]
        }
    }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
    dict incr kinds $kind
}

set values [dict values $arrivals]
set count [llength $values]
set minimum [tcl::mathfunc::min {*}$values]
set maximum [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set skew [expr {$maximum - $minimum}]
set limit [expr {max($limit_percent / 100.0 * $period, $limit_ps)}]
set budget_mean [mean_clock_arrival [get_name $clock]]

puts [format "port registers: %d (%s)" $count [join [lmap {kind number} $kinds { format "%s %d" $kind $number }] {, }]]
if {[dict size $internal]} {
    dict for {name view} $internal {
        if {[dict size $view]} {
            puts [format "  %s: view insertion %.1f to %.1f ps" $name [dict get $view min] [dict get $view max]]
        } else {
            puts "  $name: the view gives no clock tree path, the pin's own arrival is used"
        }
    }
}
puts [format "insertion delay at port registers: min %.1f, mean %.1f, max %.1f ps" $minimum $mean $maximum]
puts [format "skew at port registers: %.1f ps, largest distance from their mean %.1f ps (limit %.1f ps)" $skew \
    [expr {max($maximum - $mean, $mean - $minimum)}] $limit]
puts [format "mean arrival over all registers, which the port budgets count from: %.1f ps" $budget_mean]

# COMMON PATH
# A path between the top and a bank shares the clock up to its column's tap
# (clock_tap_N), and OCV acts on everything after it. The credit that the
# common path gives back is the spread between the tap's late and early
# arrival; the uncommon part is the mean register arrival beyond the tap.
set taps [get_cells -quiet clock_tap_*]

# Each tap drives a spine and a strip root, and in the north floorplan a
# third root for the north margin. Once one north root is in the database,
# every tap must have one, and every register of the top hangs on a root.
set root_bands {spine strip}
set band_arrivals {}
if {[llength $taps]} {
    set north_roots [lsearch -all -inline -regexp [lmap cell [get_cells -quiet clock_north_*] { get_name $cell }] {^clock_north_\d$}]
    if {[llength $north_roots]} {
        lappend root_bands north
        foreach tap $taps {
            set column [string range [get_name $tap] [string length clock_tap_] end]
            if {"clock_north_$column" ni $north_roots} { cannot_run "north roots [lsort $north_roots], none for tap $column" }
        }
    }
    puts "column roots: [join $root_bands {, }]"

    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $blocks [get_property [$pin instance] ref_name]]} continue
        set register_root [clock_root $name]
        if {$register_root eq ""} { cannot_run "register $name hangs on no column root" }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early in {"" INF -INF} || $late in {"" INF -INF}} { cannot_run "no clock arrival at $name" }
        dict lappend band_arrivals [lindex [split $register_root /] 0] [expr {($early + $late) / 2.0}]
    }
}

foreach tap $taps {
    set output [get_pins [get_full_name $tap]/Y]
    set early [get_property $output arrival_min_rise]
    set late [get_property $output arrival_max_rise]
    set column [string range [get_name $tap] [string length clock_tap_] end]
    set tap_net [[[sta::sta_to_db_inst $tap] findITerm Y] getNet]
    set near {}
    set bank {}
    dict for {name arrival} $arrivals {
        set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
        set driver_tap {}
        if {$name in $block_pins} {
            set source_net [[[$inst findITerm clk] getNet] getName]
            if {$source_net eq [$tap_net getName]} { lappend bank $arrival }
        } elseif {[regexp "^clock_([join $root_bands |])_${column}\$" [lindex [split [clock_root $name] /] 0]]} {
            lappend near $arrival
        }
    }
    if {![llength $bank] || ![llength $near]} { cannot_run "tap $column reaches no bank pin or no port register" }
    set tap_mean [expr {($early + $late) / 2.0}]
    puts [format "column %s: tap %.1f ps (early %.1f, late %.1f, common-path credit %.1f ps); bank registers %.1f ps, top port registers %.1f ps after the tap" \
        $column $tap_mean $early $late [expr {$late - $early}] \
        [expr {[tcl::mathop::+ {*}$bank] / [llength $bank] - $tap_mean}] \
        [expr {[tcl::mathop::+ {*}$near] / [llength $near] - $tap_mean}]]
    set roots {}
    foreach band $root_bands {
        if {![dict exists $band_arrivals clock_${band}_$column]} {
            if {$band eq "north"} { cannot_run "clock_north_$column clocks no register" }
            continue
        }
        set band_values [dict get $band_arrivals clock_${band}_$column]
        lappend roots [format "%s %.1f ps (%d)" $band \
            [expr {[tcl::mathop::+ {*}$band_values] / [llength $band_values] - $tap_mean}] [llength $band_values]]
    }
    puts "column $column: registers by root, mean after the tap: [join $roots {, }]"
}
if {[llength $block_pins] && ![llength $taps]} { puts "no column taps (clock_tap_N): common path not measured" }

set outliers {}
dict for {name arrival} $arrivals {
    set distance [expr {$arrival - $mean}]
    if {abs($distance) > $limit} { lappend outliers [list $distance $name $arrival] }
}
set outliers [lsort -real -decreasing -index 0 [lmap item $outliers { lreplace $item 0 0 [expr {abs([lindex $item 0])}] }]]
foreach item [lrange $outliers 0 19] {
    lassign $item distance name arrival
    puts [format "  %-60s arrival %.1f ps, %.1f ps from the mean" $name $arrival $distance]
}

} message]} {
    cannot_run "clock tree check stopped: $message"
}

# VERDICT
if {[llength $outliers]} {
    puts [format "FAIL: %d of %d port registers lie more than %.1f ps from their mean clock arrival, worst %.1f ps" \
        [llength $outliers] $count $limit [lindex $outliers 0 0]]
    exit 1
}
puts [format "PASS: %d port registers within %.1f ps of their mean arrival %.1f ps, skew %.1f ps" $count $limit $mean $skew]
exit 0
