# A copy of a clock-tree database in which the register behind one output
# port gets its clock through a chain of buffers, so that it lies well past
# the other port registers. check_clock_tree.tcl must fail on it.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set port_name ret_valid
set stages 8

# REGISTER BEHIND THE PORT
# Walk back from the port through the output buffers to the register.
set net [[$block findBTerm $port_name] getNet]
set register ""
for {set depth 0} {$depth < 10 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "$port_name: no driver found" }
    if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$register eq ""} { error "$port_name: no register within 10 cells" }
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
puts "delaying the clock of [$register getName] ([[$register getMaster] getName]) on [$clock_net getName]"

# BUFFER CHAIN
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
$clock_pin disconnect
set feed $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master case_clock_delay_$stage]
    set out [odb::dbNet_create $block case_clock_delay_net_$stage]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $out
}
$clock_pin connect $feed

write_db $::env(CASE_OUT)
puts "written $::env(CASE_OUT)"
