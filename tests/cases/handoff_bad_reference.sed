0,/-reference_pin/s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_missing_register/CLK}]|
