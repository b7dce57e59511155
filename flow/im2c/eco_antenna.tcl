source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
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
set snapshot [eco_snapshot]
grt::have_routes
global_route -start_incremental
set repair [insert_antenna_diodes $report_dir/5_4_eco_antennas_routed.rpt antenna_eco_ 20 1]
# Pins that need more than twenty diodes get a buffer beside them (flow/lib/eco.tcl), unless make is
# given ECO_ANTENNA_BUFFERS=0. On run 32's ECO routes (run 34), 30 buffers with 30 diodes took the
# antenna nets of the final database from 48 to 19 (none into an SRAM pin, against 29 SRAM pins),
# with setup, hold and slew as before.
set antenna_buffers [dict create buffers 0 diodes 0 nets {}]
if {[info exists ::env(ECO_ANTENNA_BUFFERS)] && $::env(ECO_ANTENNA_BUFFERS) eq "1"} {
  set antenna_buffers [insert_antenna_buffers $report_dir/5_4_eco_antennas_routed.rpt antenna_buffer_ 20 \
    [lef_gate_areas [concat [list $cell_lef] $sram_lefs]]]
  dict set repair nets [concat [dict get $repair nets] [dict get $antenna_buffers nets]]
}
set locked [eco_lock_unchanged $snapshot]
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
eco_unlock $locked

# SLEW ON THE DIODE NETS

# The diodes load nets whose drivers the repair round sized without them: in run 30, sign-off read
# 38 pins over the 1 ns slew limit at ss, 31 of them diode pins of this round and 5 buffer pins on
# nets with diodes. The nets that got diodes are repaired again on the global routes' estimate, all
# other nets held, to a margin of half the limit (a margin of 30% left slew misses on diode nets
# where 50% did not, at another sky130 block), and only the new and resized cells move.
estimate_parasitics -global_routing
set diode_nets [dict create]
foreach net [dict get $repair nets] {
  dict set diode_nets [$net getName] $net
}
# The output lane is matched to its forwarded clock by construction and stays as it is.
foreach net [output_lane_nets $output_clock_port] {
  dict unset diode_nets [$net getName]
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $diode_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin 50 -cap_margin 20
foreach net $held_nets {
  $net setDoNotTouch 0
}
set locked [eco_lock_unchanged $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Every net on a new, resized or moved cell (the diodes among them) is routed again.
lassign [eco_changed_nets $snapshot] changed_nets changed
eco_destroy_wires $changed_nets
puts "eco antenna: $changed cells new, resized or moved; [dict size $changed_nets] nets to route again"
global_route -end_incremental
set out [open $report_dir/5_4_eco_antennas.rpt w]
puts $out "antenna nets $antenna_nets_before on the ECO routes, [dict get $repair diodes] diodes on\
  [dict get $repair pins] pins, [dict get $repair pins_left] pins over the diode limit,\
  [dict get $repair clock_pins] clock pins left; [dict get $antenna_buffers buffers] buffers with\
  [dict get $antenna_buffers diodes] diodes on pins over the limit"
close $out
save_stage 5_4_eco_antenna_placed
