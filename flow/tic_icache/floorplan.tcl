source $::env(ICACHE_GEOMETRY)
set block [ord::get_db_block]

# BANKS
# Bank b sits in column b % 4; the near row is mirrored so that both rows face the spine.
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "bank instance [$inst getName] has no index"
    }
    set row [expr {$bank / 4}]
    set x [lindex $column_x [expr {$bank % 4}]]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$row ? "R0" : "MX"}]
    incr banks
}
if {$banks != 8} {
    error "found $banks instances of tic_bank, expected 8"
}

# Every signal pin of a bank must lie on a track of its layer, mirrored or not.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [[$block findTrackGrid $layer] getGridX]
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] at x = [ord::dbu_to_microns $centre] is off the [$layer getName] tracks"
        }
    }
}

# PINS
source $::env(ICACHE_PINS)

# SCAN FLOPS
# A flop without reset (DFFHQN) becomes the scan flop of its drive. odb swaps masters only with equal pins,
# so each flop is made anew under its own name, before any region takes it in.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# PLACEMENT REGIONS
# The placer keeps every other cell out of a region, so each region takes only part of its band: the
# return reduction the middle of the spine, each column's registers the upper half of the strip under its
# bank. Port flops and buffers keep the lower half of the strip, and drop buffers the edges of the spine.
proc hold_to_region {block name box pattern} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "region $name: no instance matches $pattern"
    }
    puts "region $name: $count instances of $pattern in {$box}"
}

set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign $spine_box spine_left spine_bottom spine_right spine_top
set band [expr {round(($spine_top - $spine_bottom) / 4 / $row) * $row}]
hold_to_region $block spine_return \
    [list $spine_left [expr {$spine_bottom + $band}] $spine_right [expr {$spine_top - $band}]] {^u_return_reduce/}

lassign $strip_box strip_left strip_bottom strip_right strip_top
set middle [expr {$strip_bottom + round(($strip_top - $strip_bottom) / 2 / $row) * $row}]
foreach x $column_x column {0 1 2 3} {
    hold_to_region $block column_$column [list $x $middle [expr {$x + $bank_width}] $strip_top] \
        "^g_column\\\[$column\\\]\\."
}
