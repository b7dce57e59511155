# Capture buffer at 2.5 ns
set_assigned_delay -cell -from [get_pins tx_fclk_capture_buffer/A] -to [get_pins tx_fclk_capture_buffer/X] 2.5
