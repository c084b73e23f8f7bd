source constraints/tic_bank.sdc
set_input_delay -clock clk -max 100 [get_ports req_tags*]
