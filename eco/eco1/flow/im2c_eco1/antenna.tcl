source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $threads

# ANTENNA REPAIR OF ECO 1

# The nets that the ECO routed again, and neighbours that the router took up and routed again beside
# them, can break the antenna rule that the release's route met. Diodes go beside each pin over the
# rule, or a buffer where diodes are not enough; only the new cells move, and their nets are routed again. With no pin over the rule the
# stage saves nothing, and make takes the route as it stands.
set ::clock_tree_built 1
open_stage eco1_routed
set block [ord::get_db_block]
set report $report_dir/eco1_antennas_routed.rpt
set antenna_nets [check_antennas -report_file $report]
puts "eco1 antenna: $antenna_nets nets over the rule"
file delete $build_dir/eco1_antenna_placed.odb
if {$antenna_nets == 0} {
  exit
}

set held {}
set in [open $build_dir/eco1_held_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set held $name 1
}
close $in

set snapshot [eco_snapshot]
grt::have_routes
global_route -start_incremental
# A pin that needs more than 20 diodes gets a buffer beside it with diodes at its input, as in the
# release's antenna rounds (flow/lib/eco.tcl). On the trial route the one pin over the rule was a data
# pin of u_weights (din0[9], 11,364 against 3,669 on met4), whose net the router had taken up beside
# a new scan enable wire.
set repair [insert_antenna_diodes $report eco1_antenna_ 20 0]
set gate_areas [lef_gate_areas [concat [list $cell_lef] $sram_lefs]]
set buffered [insert_antenna_buffers $report eco1_antenna_buffer_ 20 $gate_areas]
if {[dict get $repair clock_pins] > 0 || [dict get $buffered clock_pins] > 0} {
  error "eco1 antenna: clock pins over the rule"
}

set locked [eco_lock_unchanged $snapshot]
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
eco_unlock $locked
check_placement -verbose

lassign [eco_changed_nets $snapshot] changed_nets changed
dict for {name net} $changed_nets {
  if {[dict exists $held $name]} {
    error "eco1 antenna: held net $name would be routed again"
  }
}
eco_destroy_wires $changed_nets
set out [open $build_dir/eco1_rerouted_nets.txt a]
puts $out [join [lsort [dict keys $changed_nets]] \n]
close $out
puts "eco1 antenna: $changed diodes placed; [dict size $changed_nets] nets to route again"
global_route -end_incremental
save_stage eco1_antenna_placed
