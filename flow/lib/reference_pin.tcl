# The port budgets' reference register, chosen again on the extracted parasitics.
#
# The constraints give every port delay from the register whose clock arrives
# nearest the mean at every corner (at_mean_arrival of the sign-off's SDC
# helpers). A stage's written SDC keeps the pin that was chosen when the SDC
# was last read, with the tree's placement estimate. In top route 8 that pin
# (g_column[0].u_fill/fill_data[173]) took its clock 28 ps before the one that
# the constraints choose on the extraction at SS, so the timing ECO saw every
# port path 28 ps better than the sign-off does, and its hold repair delayed
# the fill port's inputs into -65 ps of setup.
#
# This session reads the database (REFERENCE_DB), the written SDC
# (REFERENCE_SDC, both in the results folder) and the extraction
# (REFERENCE_SPEF) at every corner, chooses the pin as the constraints do, and
# writes the SDC again in place with every -reference_pin naming it. The old
# and new pins and their latest arrivals are printed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REFERENCE_DB) $::env(REFERENCE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REFERENCE_SPEF)
}
# The constraints' own helpers, as they source them
source [expr {[info exists ::env(SIGNOFF_SDC_HELPERS)] ? $::env(SIGNOFF_SDC_HELPERS) : "/opt/signoff/sdc.tcl"}]

set sdc_file $::env(RESULTS_DIR)/$::env(REFERENCE_SDC)
set stream [open $sdc_file]
set text [read $stream]
close $stream

set old_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
if {[llength $old_pins] == 0} {
    puts "reference pin: ERROR: $sdc_file names no reference pin"
    exit 1
}
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
    puts "reference pin: ERROR: no clock arrival to choose from"
    exit 1
}
set new_pin [get_full_name [lindex $words [expr {$at + 1}]]]
set new_words "-reference_pin \[get_pins \{$new_pin\}\]"
set mapping {}
foreach old $old_pins {
    regexp {\{([^\}]*)\}} $old -> old_pin
    puts [format "reference pin: %s (latest rising clock arrival %.1f ps) in place of %s (%.1f ps)" $new_pin \
        [get_property [get_pins $new_pin] arrival_max_rise] $old_pin [get_property [get_pins $old_pin] arrival_max_rise]]
    lappend mapping $old $new_words
}
set stream [open $sdc_file w]
puts -nonewline $stream [string map $mapping $text]
close $stream
close [open $sdc_file.reference.done w]
