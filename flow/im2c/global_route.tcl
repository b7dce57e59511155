source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage 4_cts
set block [ord::get_db_block]

# SOUTH MACRO ROW

# The south row moves down to its routing offset (flow/im2c/setup.tcl), 1.1 um, so that the global
# router lets its top-edge pins out upward. The cells and the tree stay where they are: the row's top
# edges move away from the cells above them, and the rows below end 4 um short of the macros (the
# tap halo). The supply grid is built again, since its macro vias stand on the macros' met4 rings.
set moved_macros 0
foreach path $south_macros {
  set inst [$block findInst $path.$macro_cell]
  if {$inst eq "NULL"} {
    error "global route: no macro at $path.$macro_cell"
  }
  set top [expr {double([[$inst getBBox] yMax]) / [$block getDbUnitsPerMicron]}]
  set new_top [expr {floor(($top - $macro_route_offset_south) / $macro_grid_pitch + 1e-6) * $macro_grid_pitch \
    + $macro_route_offset_south}]
  set shift [expr {round(($new_top - $top) * [$block getDbUnitsPerMicron])}]
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
    incr moved_macros
  }
  puts [format "global route: %s top edge %.2f um, now %.2f um" $path $top \
    [expr {double([[$inst getBBox] yMax]) / [$block getDbUnitsPerMicron]}]]
}
if {$moved_macros} {
  pdngen -ripup
  pdngen -reset
  source flow/im2c/pdn.tcl
}
check_placement -verbose

# NET NAMES

# Before the first extraction, which is the detailed-route stage's (flow/lib/flow.tcl).
puts "global route: [rename_nets_apart_from_instances] nets renamed apart from instances"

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
# them, with the output lane held as in the tree stage, and every net is routed again afterwards.
# Repair keeps the routes of the nets that it changes up to date by an incremental route of its own.
# Inside a second one, which this stage opened with global_route -start_incremental up to run 22, the
# router stopped during setup repair on an edge usage of 65535 (GRT-0228), a count run below zero.
estimate_parasitics -global_routing
set output_lane_nets [output_lane_nets $output_clock_port]
foreach net $output_lane_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -repair_tns 20 -max_passes 200
repair_timing -hold -hold_margin 0.05
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# Legalization moved cells without their routes. An incremental route of the changed nets stopped on
# congestion (GRT-0116) in run 18, where the first route had none, and it runs no congestion
# iterations of its own. Every net is routed again from scratch instead, which stops the stage if
# overflow remains.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt -verbose \
  -resistance_aware
foreach net $output_lane_nets {
  $net setDoNotTouch 0
}

# ANTENNAS

# Layer jumpers first: they change routes, not cells.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only

# Diodes go in on the global routes: put into the detailed route, they undid it (run 14).
file mkdir $report_dir
set antenna_nets_before [check_antennas -report_file $report_dir/5_1_grt_antennas_jumpers.rpt]
global_route -start_incremental
set repair [insert_antenna_diodes $report_dir/5_1_grt_antennas_jumpers.rpt antenna_grt_]
set diodes [dict get $repair diodes]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_antennas.rpt
check_placement -verbose

# GUIDES

# Every change after the first route (repair, legalization, diodes) ran between -start_incremental
# and -end_incremental, so each net's guides should still cover its pins. A net whose guides miss a
# pin cannot be routed again from them in the ECO round: the stage stops on any.
set outside [nets_outside_guides]
set out [open $report_dir/5_1_grt_guides.rpt w]
puts $out "nets with a pin outside their guides [llength $outside]"
foreach net $outside {
  puts $out [$net getName]
}
close $out
if {[llength $outside]} {
  error "global route: [llength $outside] nets with a pin outside their guides\
    ($report_dir/5_1_grt_guides.rpt)"
}

# REPORT AND SAVE

estimate_parasitics -global_routing
report_stage 5_1_grt
set out [open $report_dir/5_1_grt.rpt a]
puts $out "global route overflow 0"
close $out
save_stage 5_1_grt

# Antennas after repair
set antenna_nets [check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]
set out [open $report_dir/5_1_grt.rpt a]
puts $out "antenna nets $antenna_nets_before after jumpers, $antenna_nets after $diodes diodes"
close $out
