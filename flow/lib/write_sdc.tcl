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
write_sdc -no_timestamp $::env(SDC_OUT)

# The written file must stand alone.
set handle [open $::env(SDC_OUT)]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|at_mean_arrival|clock_arrival)} $text line]} {
    error "$::env(SDC_OUT) still needs the sign-off helper: $line"
}
if {![regexp {create_clock} $text]} {
    error "$::env(SDC_OUT) has no clock"
}
puts "wrote $::env(SDC_OUT)"
