/^module \\tic_credit\$tic_icache\.u_fill_credit /,/^endmodule/s/(rst_n)/(1'b1)/
