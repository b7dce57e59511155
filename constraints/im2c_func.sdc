source /opt/signoff/sdc.tcl

# CLOCKS

create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name tx_fclk -period 16.276 [get_ports tx_fclk]
create_clock -name rx_fclk -period 16.276 [get_ports rx_fclk]

# The output lane carries core_clk out beside its data, so the data is timed against the clock at that pin.
create_generated_clock -name out_fclk -source [get_ports core_clk] -divide_by 1 [get_ports out_fclk]

set_clock_uncertainty -setup 0.33 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks {tx_fclk rx_fclk out_fclk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS

# Functional mode: no shift, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan data reaches only the scan inputs of flops, which scan_en at 0 deselects, so it is held too.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS, LOADS AND LIMITS

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Liberty allows 1.5 ns. At 0.5 ns, placement repair in run 08 found 15,632 slew violations
# at ss and inserted 13,176 buffers. The SRAM inputs are held to 0.5 ns by the flow's run-time view.
set_max_transition 1.0 [current_design]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays are derated by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# CORE CLOCK: RESET AND SCAN ENABLE

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$core_outside -min 5.0 [get_ports {rst_n scan_en}]

# TRANSMIT LANE

# Center-aligned DDR: each input is valid from 1.8 ns before to 1.8 ns after both edges at the pin.
set tx_lane [get_ports {tx_data[*] tx_valid tx_flag}]
set_input_delay -clock tx_fclk -max 6.338 $tx_lane
set_input_delay -clock tx_fclk -min 1.8 $tx_lane
set_input_delay -clock tx_fclk -clock_fall -max 6.338 -add_delay $tx_lane
set_input_delay -clock tx_fclk -clock_fall -min 1.8 -add_delay $tx_lane

# RECEIVE LANE

set rx_lane [get_ports {rx_data[*] rx_valid rx_flag}]
set_input_delay -clock rx_fclk -max 6.338 $rx_lane
set_input_delay -clock rx_fclk -min 1.8 $rx_lane
set_input_delay -clock rx_fclk -clock_fall -max 6.338 -add_delay $rx_lane
set_input_delay -clock rx_fclk -clock_fall -min 1.8 -add_delay $rx_lane

# OUTPUT LANE

# Edge-aligned SDR: data must lie within 0.6 ns of out_fclk at the pins.
set out_lane [get_ports {out_data[*] out_valid out_flag}]
set_output_delay -clock out_fclk -max -0.6 $out_lane
set_output_delay -clock out_fclk -min 0.6 $out_lane

# Data and out_fclk leave on the same core_clk edge, so setup is checked at that edge rather than the next.
set_multicycle_path -setup 0 -to $out_lane

# Hold is checked at the same edge as setup, so the window is the one around that edge.
set_multicycle_path -hold -1 -to $out_lane

# CROSSINGS

# The lane FIFOs cross by Gray pointers through two-flop synchronizers, with words held until the pointer
# passes. Each path is bounded to one core_clk period so that pointer bits and words arrive together.
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks tx_fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks core_clk] -to [get_clocks tx_fclk]
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks core_clk] -to [get_clocks rx_fclk]

# Hold has no meaning between unrelated clocks, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks tx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_fclk]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]
