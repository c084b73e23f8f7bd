# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the top.

# DESIGN
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)

# PARASITICS
# The database's via layers carry no resistance; these are the platform's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The timer reads the extraction back from SPEF, because extract_parasitics
# leaves it without parasitics, and views timed so had their clock 59 ps early
# at SS. The kit has one set of extraction rules, so every corner extracts the
# same parasitics. A session without VIEW_SPEF deletes its file once read.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef $::env(VIEW_SPEF)
} else {
    close [file tempfile spef]
}
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The bank's view mode has no driving cell, since write_timing_model counts
# its delay into every arc. The constraints set the output loads, which
# OpenSTA times wrongly until the parasitics are read again.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $spef
if {![info exists ::env(VIEW_SPEF)] || $::env(VIEW_SPEF) eq ""} {
    file delete $spef
}

# CLOCK LATENCY
# The top balances its own registers to the mean arrival at the bank's
# registers after the clock pin, which the view's clock tree path arcs do not
# give (they bound it).
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early in {"" INF -INF} || $late in {"" INF -INF}} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
set latency [open $::env(VIEW_DIR)/${name}_$corner.latency w]
puts $latency [format "mean %.2f min %.2f max %.2f registers %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $latency

# VIEWS
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib

# LAYOUT VIEWS
# Fill, decap and tap cells have no Liberty and no signal pin, so the netlist
# leaves them out, as the sign-off's own netlist does.
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    dict for {master_name master} $masters {
        if {[llength [get_lib_cells -quiet */$master_name]]} continue
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                error "$master_name has signal pins but no Liberty cell"
            }
        }
        lappend physical $master_name
    }
    write_verilog -remove_cells $physical $::env(VIEW_DIR)/$name.v
}
report_checks -path_delay max -group_path_count 1 -format end
