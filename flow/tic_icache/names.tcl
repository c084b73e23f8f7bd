source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# NETS APART FROM INSTANCES
# cts.tcl names the output net of each buffer of the clock structure after the buffer, which the tree
# builder's net list needs. A Verilog module cannot hold an instance and a net of one name, so the netlist
# written from the database would not read back. Each such net gets the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
        error "net ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
}
puts "nets renamed apart from their instances: $renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
