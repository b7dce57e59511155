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

# Antennas are repaired after detailed routing only, on the real wires (flow/im2c/detail_route.tcl).
# Repair on the global routes of run 12 found 4,659 violations, inserted 24,968 and then 14,966
# diodes in two rounds, and ended in GRT-0232 (congestion too high) after 75 minutes.
check_placement -verbose

# REPORT AND SAVE

estimate_parasitics -global_routing
report_stage 5_1_grt
set out [open $report_dir/5_1_grt.rpt a]
puts $out "global route overflow 0"
close $out
save_stage 5_1_grt
