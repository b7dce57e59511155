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
#
# Resistance-aware mode weighs each layer's resistance in the route. Without it (run 13), the top
# clock nets took 7.5 mm of met1 and 6.3 mm of met2 in spite of the clock layers from met3, and the
# clock reached some flops 2.2 ns after others at ss.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose \
  -resistance_aware

# REPAIR ON THE GLOBAL ROUTES

# The routes' parasitics are heavier than placement's: in run 14 the engine's carry chains of
# o21ai_0 cells missed by 1.64 ns at global route against 0.09 ns after the tree. Repair runs on
# them, with the output lane held as in the tree stage, and the changed nets are routed again.
estimate_parasitics -global_routing
set output_lane_nets [output_lane_nets $output_clock_port]
foreach net $output_lane_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -repair_tns 20 -max_passes 200
repair_timing -hold -hold_margin 0.05
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
foreach net $output_lane_nets {
  $net setDoNotTouch 0
}

# ANTENNAS

# Layer jumpers only: they change routes, not cells. Diodes follow after detailed routing, on the
# real wires, for what is left (flow/im2c/detail_route.tcl). Diode repair on the global routes of
# run 12 found 4,659 violations, inserted 24,968 and then 14,966 diodes in two rounds, and ended in
# GRT-0232 (congestion too high) after 75 minutes.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
check_placement -verbose

# REPORT AND SAVE

estimate_parasitics -global_routing
report_stage 5_1_grt
set out [open $report_dir/5_1_grt.rpt a]
puts $out "global route overflow 0"
close $out
save_stage 5_1_grt
