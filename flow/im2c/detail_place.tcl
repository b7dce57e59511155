source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

open_stage 3_2_scan
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR

# The output clock's own cells are left as built, so that its delay stays matched to the output data.
set_dont_touch [get_nets $output_clock_port]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 1]

# SETUP REPAIR

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT AND SAVE

estimate_parasitics -placement
report_stage 3_3_place_dp
save_stage 3_3_place_dp
