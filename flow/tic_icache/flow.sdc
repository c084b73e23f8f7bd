source $::env(ICACHE_FUNC_SDC)

# The flow leaves the scan enable free, so that it is buffered and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between modes, under the 10 ns shift clock, so its paths get ten cycles here.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# Shift paths are timed in the flow only for their hold repair. Shift runs at the shift mode's 10 ns, and
# in func mode scan_en holds every scan mux on its functional input, so each scan input gets ten cycles of
# setup here, with its hold check kept at the launching edge.
set_multicycle_path 10 -setup -to [get_pins -hierarchical */SI]
set_multicycle_path 9 -hold -to [get_pins -hierarchical */SI]
