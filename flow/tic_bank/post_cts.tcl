# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before timing repair. The hook runs
# inside a procedure, and the constraints' own procedures need global scope.
set ::clock_tree_built 1
uplevel #0 [list source $::env(BANK_SDC)]
estimate_parasitics -placement

# TIMING REPAIR
# The SRAM inputs need 50 ps of hold. The platform bars the HB delay cells
# with every other xp cell, which leaves hold repair to strings of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
global_connect
