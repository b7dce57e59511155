source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# DETAILED ROUTE OF THE ECO ROUND

set ::clock_tree_built 1
open_stage 5_4_eco_placed
set block [ord::get_db_block]

# The router can stop on a pin without an access point on a net that the round did not touch
# (DRT-1231, twice on the trial database after run 15, each time on a flop's RESET_B pin). Run again
# in the same session, it kept the failed attempt's violations (1,916, then 2,837, then 3,847 at the
# same point). So each attempt is a session of its own (scripts/eco_route.sh): it takes up the wires
# of the nets that earlier attempts stopped on, listed in 5_4_eco_reroute.txt, and routes; a stop on
# DRT-1231 adds the pin's net to the list and ends the session with exit status 3.
set reroute_file $build_dir/5_4_eco_reroute.txt
set reroute {}
if {[file exists $reroute_file]} {
  set reroute [split [string trim [read [open $reroute_file]]] \n]
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name of $reroute_file not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: wires of [llength $reroute] nets taken up before the route"

set drc_report $report_dir/5_4_eco_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "eco route: detailed route failed: $message"
  }
  set out [open $reroute_file a]
  foreach {match pin} $pins {
    set index [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$index - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$index + 1}] end]] getNet]
    puts "eco route: stopped on $pin (DRT-1231); net [$net getName] joins the nets routed again"
    puts $out [$net getName]
  }
  close $out
  exit 3
}

# Antennas are reported, not repaired: the routed database carries the misses of detailed routing,
# and diodes for all of them would undo the route (flow/im2c/detail_route.tcl).
check_antennas -report_file $report_dir/5_4_eco_antennas.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# REPORT AND SAVE

# The database is saved before extraction, which drops the router's patches.
save_stage 5_4_eco
set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
extract_corners $build_dir/5_4_eco_after
report_stage 5_4_eco
set out [open $report_dir/5_4_eco.rpt a]
puts $out "router violations $markers"
puts $out "nets routed again after DRT-1231: [llength $reroute]"
close $out
puts "router violations $markers"
