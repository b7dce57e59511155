source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $threads

# ANTENNA REPAIR ON THE ECO ROUTES

# Up to three rounds (make's ECO_ANTENNA_ROUNDS, ECO_ANTENNA_ROUND here): each takes the detailed routes of
# the step before, checks them, repairs and saves placement and global routes for a detailed route.
# The first round's route changes the nets that it repairs, and the pins that still break the rule
# on them go to the second: in run 36 all 20 nets left after one round were nets of its own repair,
# 14 of them with pins whose diodes the route had joined to another piece of the net than the pin's.
set round [expr {[info exists ::env(ECO_ANTENNA_ROUND)] ? $::env(ECO_ANTENNA_ROUND) : 1}]
if {$round == 1} {
  set from 5_4_eco_routed
  set to 5_4_eco_antenna_placed
  set tag ""
} elseif {$round == 2} {
  set from 5_4_eco_antenna_routed
  set to 5_4_eco_antenna2_placed
  set tag _2
} elseif {$round == 3} {
  # The second round's route left one net over the rule in run 48 (net26960, a ratio of 963 against
  # 400 on met1), so a third round repairs that route as the second repairs the first's.
  set from 5_4_eco_antenna2_routed
  set to 5_4_eco_antenna3_placed
  set tag _3
} else {
  error "eco antenna: no round $round"
}
set routed_report $report_dir/5_4_eco_antennas_routed$tag.rpt

set ::clock_tree_built 1
open_stage $from
set block [ord::get_db_block]

set antenna_nets_before [check_antennas -report_file $routed_report]
grt::have_routes

# The second round's setup slack at each pin over the rule comes from a session of its own
# (ECO_ANTENNA_SLACKS=1), on the global routes' estimate: an estimate in the repairing session
# before its edits left parasitics that repair_design then refused (EST-0104).
set slack_file $report_dir/5_4_eco_antennas_slack$tag.txt
if {[info exists ::env(ECO_ANTENNA_SLACKS)] && $::env(ECO_ANTENNA_SLACKS) eq "1"} {
  estimate_parasitics -global_routing
  set out [open $slack_file w]
  dict for {pin figures} [antenna_pins_over $routed_report -1000000] {
    puts $out [list $pin [pin_setup_slack $pin]]
  }
  close $out
  exit
}
if {$round >= 2} {
  if {![file exists $slack_file]} {
    error "eco antenna: no pin slacks in $slack_file"
  }
  set pin_slacks [dict create]
  set in [open $slack_file]
  while {[gets $in line] >= 0} {
    dict set pin_slacks {*}$line
  }
  close $in
}
set snapshot [eco_snapshot]
global_route -start_incremental
set gate_areas [lef_gate_areas [concat [list $cell_lef] $sram_lefs]]
set antenna_buffers [dict create buffers 0 diodes 0 nets {}]
if {$round == 1} {
  # Diodes go beside the pins of the detailed routes' antenna report, only the new cells move, and
  # the nets that got diodes are routed again from new global routes. On the finished tree, clock
  # pins get diodes too, and a pin takes up to twenty: of the 348 pins over the rule on run 23's ECO
  # routes, 73 were clock pins and 49 needed eleven to twenty diodes (run 26); twenty diodes add
  # about 20 fF, against 60 to 400 fF on a leaf net of the trees.
  set repair [insert_antenna_diodes $routed_report antenna_eco_ 20 1]
  # Pins that need more than twenty diodes get a buffer beside them (flow/lib/eco.tcl), unless make
  # is given ECO_ANTENNA_BUFFERS=0. On run 32's ECO routes (run 34), 30 buffers with 30 diodes took
  # the antenna nets of the final database from 48 to 19 (none into an SRAM pin, against 29 SRAM
  # pins), with setup, hold and slew as before.
  if {[info exists ::env(ECO_ANTENNA_BUFFERS)] && $::env(ECO_ANTENNA_BUFFERS) eq "1"} {
    set antenna_buffers [insert_antenna_buffers $routed_report antenna_buffer_ 20 $gate_areas]
  }
} else {
  # The second round buffers every data pin still over the rule, whatever its diode count, since a
  # diode beside the pin served only where the route joined it to the pin's own piece. A pin keeps
  # diodes instead, with half as many again as its ratio asks, where a buffer would change timing
  # that is matched or tight: clock pins (the tree's balance), the output lane's nets, and pins with
  # less than 0.3 ns of setup slack on the global routes' estimate (a buffer costs 0.1 to 0.3 ns at
  # ss, and the ECO round repaired setup to a margin of 0.15 ns).
  set lane_nets [dict create]
  foreach net [output_lane_nets $output_clock_port] {
    dict set lane_nets [$net getName] 1
  }
  set diode_pins {}
  dict for {pin figures} [antenna_pins_over $routed_report -1000000] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    if {![dict exists $pin_slacks $pin]} {
      error "eco antenna: no setup slack read for $pin"
    }
    set slack [dict get $pin_slacks $pin]
    if {[$net getSigType] eq "CLOCK" || [dict exists $lane_nets [$net getName]] || $slack < 0.3} {
      lappend diode_pins $pin
      puts [format "eco antenna: %s keeps diodes (%s, setup slack %.3f ns)" $pin [$net getName] $slack]
    }
  }
  set repair [insert_antenna_diodes $routed_report antenna${round}_eco_ 30 1 $diode_pins 1.5]
  set antenna_buffers [insert_antenna_buffers $routed_report antenna${round}_buffer_ -1000000 $gate_areas \
    $diode_pins]
}
dict set repair nets [concat [dict get $repair nets] [dict get $antenna_buffers nets]]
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
# where 50% did not, at another sky130 block), and only the new and resized cells move. The third
# round repairs on the placement estimate: its diodes joined a net whose global route it could not
# extend to them, and repair_design stopped on it (RSZ-0074 on net26960 in run 50).
if {$round >= 3} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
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
puts "eco antenna round $round: $changed cells new, resized or moved; [dict size $changed_nets] nets to route again"
global_route -end_incremental
set out [open $report_dir/5_4_eco_antennas$tag.rpt w]
puts $out "round $round: antenna nets $antenna_nets_before on the routes before it, [dict get $repair diodes] diodes on\
  [dict get $repair pins] pins, [dict get $repair pins_left] pins over the diode limit,\
  [dict get $repair clock_pins] clock pins left; [dict get $antenna_buffers buffers] buffers with\
  [dict get $antenna_buffers diodes] diodes on pins over the limit"
close $out
save_stage $to
