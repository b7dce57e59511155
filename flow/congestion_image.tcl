source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# CONGESTION PICTURE

# The saved database keeps the guides, not the router's usage, so the global route is run again on
# the global-route stage's database with the stage's settings, and its congestion map is drawn.
set ::clock_tree_built 1
open_stage 5_1_grt
foreach {layer adjustment} $gr_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -resistance_aware
save_congestion_image $build_dir/5_1_grt_congestion.png
