source $::env(ICACHE_FUNC_SDC)

# The flow leaves the scan enable free, so that it is buffered and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between modes, under the 10 ns shift clock, so its paths get ten cycles here.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
