source [file join [file dirname [info script]] .. .. constraints tic_icache_func.sdc]

# Half the period taken away from every setup check, so that the flat design
# must fail.
set_clock_uncertainty -setup 470 [get_clocks clk]
