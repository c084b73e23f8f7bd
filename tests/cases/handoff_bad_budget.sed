0,/^set_input_delay 421\.650 /s/^set_input_delay 421\.650 /set_input_delay 400.000 /
