source /opt/signoff/sdc.tcl

# CLOCKS

# The tester drives core_clk, tx_fclk and rx_fclk with one scan clock.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk tx_fclk rx_fclk}]
create_generated_clock -name out_fclk -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 [get_ports out_fclk]

set_clock_uncertainty -setup 0.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS

# Scan shift: scan_en is timed, and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# RESET AND SCAN ENABLE

set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$scan_outside -min 5.0 [get_ports {rst_n scan_en}]

# OTHER PORTS

set other_inputs [get_ports {test_mode scan_in[*] tx_data[*] tx_valid tx_flag rx_data[*] rx_valid rx_flag}]
set_input_delay {*}$scan_outside -max 10.0 $other_inputs
set_input_delay {*}$scan_outside -min 0.0 $other_inputs

set other_outputs [get_ports {scan_out[*] out_data[*] out_valid out_flag}]
set_output_delay {*}$scan_outside -max 10.0 $other_outputs
set_output_delay {*}$scan_outside -min 0.0 $other_outputs
