source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# ANTENNA REPAIR ON THE ECO ROUTES

set ::clock_tree_built 1
open_stage 5_4_eco_routed
set block [ord::get_db_block]

# Diodes go beside the pins of the detailed routes' antenna report, only the new cells move, and
# the nets that got diodes are routed again from new global routes. On the finished tree, clock pins
# get diodes too, and a pin takes up to twenty: of the 348 pins over the rule on run 23's ECO routes,
# 73 were clock pins and 49 needed eleven to twenty diodes (run 26); twenty diodes add about 20 fF,
# against 60 to 400 fF on a leaf net of the trees.
set antenna_nets_before [check_antennas -report_file $report_dir/5_4_eco_antennas_routed.rpt]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
grt::have_routes
global_route -start_incremental
set repair [insert_antenna_diodes $report_dir/5_4_eco_antennas_routed.rpt antenna_eco_ 20 1]
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net [dict get $repair nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set out [open $report_dir/5_4_eco_antennas.rpt w]
puts $out "antenna nets $antenna_nets_before on the ECO routes, [dict get $repair diodes] diodes on\
  [dict get $repair pins] pins, [dict get $repair pins_left] pins over the diode limit,\
  [dict get $repair clock_pins] clock pins left"
close $out
save_stage 5_4_eco_antenna_placed
