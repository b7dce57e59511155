source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $threads

# ECO ON THE ROUTED DATABASE

set ::clock_tree_built 1
open_stage 5_3_fill
set block [ord::get_db_block]

# PARASITICS

# The detailed-route stage's extraction stands for this database, since fill changes no net.
# Extracting here would rewrite the routed wires (extraction orders them and drops the router's
# patches), and detailed routing then stops on non-orthogonal segments of untouched nets (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_drt_$corner.spef
}
report_stage 5_4_eco_before

# REPAIR

remove_fillers

# Every cell and every net's pins as they stand, to find afterwards what repair added, resized,
# removed or moved (flow/lib/eco.tcl).
set snapshot [eco_snapshot]

# With both corners loaded, the forwarded clock's latency mixes them, and the output lane reads
# about -3.3 ns of setup and -2.8 ns of hold that the one-corner reports do not show (runs 12 to 14;
# make report-lanes). Repair would spend its passes on those ports, so this session alone takes
# them out of timing; the sign-off constraints keep them, and the lane's nets are held.
set_false_path -to [get_ports {out_data[*] out_valid out_flag}]
set output_lane_nets [output_lane_nets $output_clock_port]
foreach net $output_lane_nets {
  $net setDoNotTouch 1
}

# The router reads the database's guides back only when asked whether it has routes. Without them,
# also after a new global route here (which passes over routed nets), every route is empty and
# repair stops on RSZ-0074: on a routed database it builds its net trees from the global routes.
grt::have_routes
global_route -start_incremental

# A net is held where one of its pins lies outside its guides, since it cannot be routed again from
# them (GRT-0304) and the router's update stopped with a segmentation fault on such a net in run 15.
# The global-route stage stops if it leaves any, so none is expected here. (A pin counts as covered
# where its shape overlaps a guide: the test by the pin's centre, used up to run 15, counted 10,045
# nets whose pins lie across a grid cell's edge.)
set held_insts {}
set held_nets [nets_outside_guides]
foreach net $held_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
}
puts "eco: [llength $held_nets] nets with a pin outside their guides held, [llength $held_insts] cells"

# Slew and capacitance are repaired on the detailed routes' extraction. In run 15, sign-off found
# 2,429 pins over the 1 ns slew limit at ss and 55 over their capacitance, on nets that the global
# router had already taken round congested grid cells (a 132 um flop-to-flop hop routed over
# 1,850 um, 0.36 pF on a sdfxtp_1). Buffers go in where sizing is not enough; the nets they split are
# routed again below.
repair_design -slew_margin 10 -cap_margin 10

# Setup repair sizes gates and removes buffers only, so that legalization and routing change little.
# It works on the functional mode's paths, with scan_en held at 0 as sign-off holds it: with the
# enable free, the worst endpoints were scan-enable pins (-0.36 ns on u_reset_rx's synchronizer in
# the trial after run 15) that sign-off does not time in either mode.
# The round's view holds the detailed routes as they stand; the nets of the cells it resizes are
# routed again after it, and the antenna round adds diodes, so it repairs to a margin: at 0.05 ns
# it ended at +0.050 ns in its own view and sign-off read +0.008 ns on the result (trial 12).
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_buffering -skip_gate_cloning -repair_tns 100 \
  -max_passes 200

# The endpoints that sizing leaves under the margin may also be buffered and their gates cloned. In
# run 54 sizing ended at -0.017 ns on six endpoints behind the stage 6 twiddle factor registers, whose
# bits fan out to 14 and 22 loads, and sign-off read -0.093 ns there.
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -repair_tns 100 -max_passes 200
unset_case_analysis [get_ports $scan_enable_port]
# Hold repair keeps a small margin: at 0.05 ns it tried to buffer a held net (RSZ-3009).
repair_timing -hold -hold_margin 0.01

# The nets that repair made have no extracted parasitics, so it sized their buffers on wire load
# models (EST-0027): in run 18 it left clkbuf_1 cells on 700 to 900 um nets, 4.3 ns of slew at ss.
# A second pass estimates every net from the global routes, which now include the new nets, and
# repairs the nets that the first pass made or split; every other net keeps the extraction that the
# first pass judged, and is held. Up to run 36 the second pass took every net on the estimate: on
# u_tx_spectra's read nets, whose global routes run round the macro's end (run 31), it put six
# buffers into the half-cycle read from dout1[13], which had 2.21 ns of slack on the extraction and
# ended 0.019 ns short at sign-off. The second pass keeps a wider margin for the nets it repairs,
# since the estimate read lower than sign-off on them (run 36: 1.046 ns of slew at
# u_bin_proc.update_index[5][4]/D, on a net that this round had buffered).
estimate_parasitics -global_routing
set extracted [dict get $snapshot pins]
set held_extracted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $extracted $name]
      && [dict get $extracted $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_extracted $net
  }
}
puts "eco: second repair pass on [expr {[llength [$block getNets]] - [llength $held_extracted]}] nets,\
  [llength $held_extracted] held"
repair_design -slew_margin 20 -cap_margin 20
foreach net $held_extracted {
  $net setDoNotTouch 0
}
foreach net $output_lane_nets {
  $net setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# LEGALIZATION

# Cells that repair left alone are locked, so that only new and resized cells move.
set locked [eco_lock_unchanged $snapshot]
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
eco_unlock $locked
check_placement -verbose

# ROUTING

# The wires of every net on a new, resized or moved cell, and of every net whose pins changed, are
# taken up and routed again. A removed buffer joins two nets whose wires each reached only the
# buffer.
lassign [eco_changed_nets $snapshot] changed_nets changed
eco_destroy_wires $changed_nets
puts "eco: $changed cells new, resized or moved; [dict size $changed_nets] nets to route again"
global_route -end_incremental

# The round's placement and global routes are saved for the detailed route, which runs in sessions of
# its own (flow/im2c/eco_route.tcl).
save_stage 5_4_eco_placed
