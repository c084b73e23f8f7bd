# Exit status 1 is the check's own verdict, with a FAIL: line for each
# problem; a check that cannot run (a missing input, a Tcl error) exits 2.
set problems {}

proc problem {text} {
    global problems
    lappend problems $text
    puts "FAIL: $text"
}

proc cannot_run {text} {
    puts "ERROR: check_placed cannot run: $text"
    exit 2
}

if {[catch {

# DATABASE
foreach name {LIBS PLACED SDC SDC_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
foreach path [concat $::env(LIBS) [list $::env(PLACED) $::env(SDC)]] {
    if {![file readable $path]} { cannot_run "cannot read $path" }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED)
set block [ord::get_db_block]
puts "check_placed: $::env(PLACED), mode $::env(SDC_MODE)"

# CONSTRAINTS
# Every STA message while the committed SDC is read means a name that
# matched nothing or a command that did not apply.
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$failed} {
    problem "SDC: $message"
}
foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log] {
    problem "SDC: $line"
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split [string trim $log] "\n"] {
    if {[string trim $line] ne ""} {
        problem "check_setup: $line"
    }
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        problem "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        problem "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $step_x || ([$box yMin] - [$core yMin]) % $step_y
        || [$box xMin] % $grid || [$box yMin] % $grid} {
        problem "macro $name is off the placement grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            problem "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {![llength $macros]} {
    problem "no macros in the block"
}
if {[catch {check_placement -verbose} message]} {
    problem "check_placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    problem "$unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        problem "power grid $net: $message"
    }
}

} message]} {
    cannot_run $message
}

# VERDICT
if {[llength $problems]} {
    puts "check_placed: FAIL, [llength $problems] problems"
    exit 1
}
puts "check_placed: PASS"
