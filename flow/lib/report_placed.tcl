# DATABASE
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT)
puts "report_placed: $::env(PLACED), mode $::env(SDC_MODE), to $out"

# SLACK
set file [open $out w]
puts $file "database $::env(PLACED)"
puts $file "mode $::env(SDC_MODE), slow corner, placement parasitics"
puts $file [format "setup WNS %.1f ps" [sta::worst_slack -max]]
puts $file [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
puts $file [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]

# PORTS
set end [find_timing_paths -path_delay max -from [all_inputs -no_clocks]]
puts $file [format "worst slack from an input %.1f ps, from %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]]
set end [find_timing_paths -path_delay max -to [all_outputs]]
puts $file [format "worst slack to an output %.1f ps, to %s" [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]

# WORST PATHS
# The worst path of each pair of start and end registers (bus indices
# dropped), with its logic depth, wire delay and three slowest cells, so that
# the RTL can be changed where the time goes.
puts $file "\nworst paths, one for each pair of start and end registers"
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set seen {}
foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set key [regsub -all {\[\d+\]} "$from $to" {}]
    if {$key in $seen} {
        continue
    }
    lappend seen $key
    set points [get_property $end points]
    set previous [get_property [lindex $points 0] arrival]
    set cells {}
    set wire 0.0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            lappend cells [list $delay [get_full_name $cell] [get_property $cell ref_name]]
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    puts $file [format "%2d. slack %.1f ps, %d cells, %.1f ps of wire" [llength $seen] [get_property $end slack] [llength $cells] $wire]
    puts $file "    from $from"
    puts $file "    to   $to"
    foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 2] {
        lassign $cell delay name master
        puts $file [format "    %6.1f ps %s (%s)" $delay $name $master]
    }
    if {[llength $seen] == 10} {
        break
    }
}

# CELLS
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set kind physical
    } elseif {[string match SDFH* [$master getName]]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr counts $kind
}
puts $file "\ncells"
foreach kind {logic flop macro physical} {
    puts $file [format "  %-9s %6d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $file [format "  %-9s %6d" "cells" [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts macro]}]]
close $file
puts [exec cat $out]
