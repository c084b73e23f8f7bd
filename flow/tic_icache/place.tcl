# SETUP REPAIR
# Placement ends with a setup repair at SS, so that the placed top shows what its netlist can reach.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
