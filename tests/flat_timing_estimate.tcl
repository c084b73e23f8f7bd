# Stand-ins for the sign-off outputs that flat_timing.tcl reads, from a placed
# or clock-tree database: the netlist and parasitics estimated from placement.
# The layout under OUT follows the sign-off's own (layout/final.v and
# parasitics/CORNER.spef), so the flat run takes either.

# DESIGN
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
set out $::env(TIMING_OUT)
file mkdir $out/layout $out/parasitics

# NETLIST
# Taps and fillers have no timing view and no signal pin.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# ASAP7 has one set of layer RC, so both corners get the same estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "estimate: [llength [[ord::get_db_block] getNets]] nets written to $out"
