set delay [[lindex [output_clock_cells out_fclk] 1] getName]

# Forwarded clock delay at 2.0 ns
set_assigned_delay -cell -from [get_pins $delay/A] -to [get_pins $delay/X] 2.0
