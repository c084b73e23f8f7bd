proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
    return $::env($name)
}

proc cannot_run {text} {
    puts "ERROR: $text"
    exit 2
}

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc readable {path} {
    if {![file readable $path]} { cannot_run "cannot read $path" }
    return $path
}

proc lines_of {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split [string trimright $text \n] \n]
}

# Output of a command, with its warnings, and whether it raised an error.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { append text "\nError: $message" }
    return $text
}

proc complaints {text} {
    return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

set design [setting HANDOFF_DESIGN]
set netlist [readable [setting HANDOFF_NETLIST]]
set sdc [readable [setting HANDOFF_SDC]]
set spef [readable [setting HANDOFF_SPEF]]
set figures [readable [setting HANDOFF_FIGURES]]
set rewritten [setting HANDOFF_REWRITTEN]
puts "round trip of $sdc"

# DESIGN
sta::suppress_msg_id 1212
foreach lib [setting HANDOFF_LIBS] {
    read_liberty [readable $lib]
}
set found [complaints [captured {
    read_verilog $netlist
    link_design $design
}]]
if {[llength $found]} {
    fail "the netlist does not link cleanly with the Liberty:\n[join [lrange $found 0 9] \n]"
}

# READ BACK
# Any warning counts, since an unmatched object leaves a constraint out.
set found [complaints [captured { read_sdc $sdc }]]
if {[llength $found]} {
    fail "$sdc does not read cleanly:\n[join [lrange $found 0 9] \n]"
}

# WRITE AGAIN
# The second writing must give the same constraints line for line. Comments
# and the units line are not written by write_sdc.
write_sdc -no_timestamp -digits 3 $rewritten
set first [lsearch -all -inline -not -regexp [lines_of $sdc] {^(#|set_units )}]
set second [lsearch -all -inline -not -regexp [lines_of $rewritten] {^(#|set_units )}]
if {[llength $first] != [llength $second]} {
    fail "written again, $sdc has [llength $second] lines against [llength $first]"
}
foreach one $first two $second {
    if {$one ne $two} { fail "written again, $sdc differs:\n< $one\n> $two" }
}

# FIGURES
# Slack at every port and the worst slacks, against those of the session that
# wrote the file from the project's constraints.
set found [complaints [captured { read_spef $spef }]]
if {[llength $found]} {
    fail "$spef does not read cleanly:\n[join [lrange $found 0 9] \n]"
}
set measured [list \
    [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
foreach direction {input output} {
    set ports {}
    foreach port [all_${direction}s] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $ports]] {
        set port [dict get $ports $name]
        lappend measured "$direction $name [get_property $port slack_max] [get_property $port slack_min]"
    }
}
set expected [lines_of $figures]
if {[llength $expected] != [llength $measured]} {
    fail "[llength $measured] figures against [llength $expected] in $figures"
}
set differing 0
foreach one $expected two $measured {
    set same [expr {[llength $one] == [llength $two]}]
    foreach a $one b $two {
        if {$a eq $b} continue
        if {![string is double -strict $a] || ![string is double -strict $b] || abs($a - $b) > 0.01} { set same 0 }
    }
    if {!$same} {
        if {[incr differing] <= 10} { puts "  expected $one\n  measured $two" }
    }
}
if {$differing} {
    fail "$differing of [llength $expected] figures differ from the writing session's"
}
puts "PASS: $sdc reads back cleanly, writes again line for line, and gives the writing session's [llength $expected] figures ([lindex $measured 0] ps, [lindex $measured 1] ps)"
