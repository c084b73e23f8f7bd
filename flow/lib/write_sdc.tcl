# Plain SDC of one sign-off mode for hand-off. The constraints are read as the
# sign-off reads them, so the port budgets are resolved against this layout's
# clock arrival, and written out without the sign-off's helper procedures.
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

set ::env(SIGNOFF_MODE) $::env(SDC_MODE_NAME)
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)

# UNITS
# write_sdc gives values in the Liberty's units without naming them. A reader
# whose first library has other units is warned by set_units.
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp {time 1(\w+)} $units -> time] || ![regexp {capacitance 1(\w+)} $units -> capacitance]} {
    error "no time or capacitance unit in: $units"
}
set handle [open $::env(SDC_OUT)]
set text [read $handle]
close $handle
set text [regsub -line {^current_design .*$} $text "&\nset_units -time $time -capacitance $capacitance"]
set handle [open $::env(SDC_OUT) w]
puts -nonewline $handle $text
close $handle

# The written file must stand alone.
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival|clock_arrival)} $text line]} {
    error "$::env(SDC_OUT) still needs the sign-off helper: $line"
}
if {![regexp {create_clock} $text]} {
    error "$::env(SDC_OUT) has no clock"
}

# FIGURES
# The same figures from the written file in a fresh session show that it holds
# the same constraints (tests/check_handoff_sdc.tcl).
set figures [open $::env(SDC_FIGURES) w]
puts $figures [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach direction {input output} {
    set ports {}
    foreach port [all_${direction}s] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $ports]] {
        set port [dict get $ports $name]
        puts $figures "$direction $name [get_property $port slack_max] [get_property $port slack_min]"
    }
}
close $figures
puts "wrote $::env(SDC_OUT)"
