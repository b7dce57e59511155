source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage 4_cts

# ROUTING RESOURCES

foreach {layer adjustment} $gr_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE

# Overflow stops the stage here with the congestion report, because detailed routing would not
# close it.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose

# ANTENNAS

# The margin covers the SRAM input pins, whose gate area is a run-time estimate.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

# REPORT AND SAVE

estimate_parasitics -global_routing
report_stage 5_1_grt
set out [open $report_dir/5_1_grt.rpt a]
puts $out "global route overflow 0"
close $out
save_stage 5_1_grt
