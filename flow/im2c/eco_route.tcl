source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# DETAILED ROUTE OF THE ECO ROUND

# The route that ends in 5_4_eco fills and reports the stage. With the antenna round (ECO_ANTENNA=1)
# the repair round's route saves 5_4_eco_routed, and the antenna round's is the last.
set ::clock_tree_built 1
set from $::env(ECO_ROUTE_FROM)
set to $::env(ECO_ROUTE_TO)
open_stage $from
set block [ord::get_db_block]

# The router can stop on a pin without an access point (DRT-1231), as it did on a flop's RESET_B pin
# on the trial database after run 15, whose reset net the round had routed again and whose
# neighbours had not moved. Run again in the same session, it kept the failed attempt's violations
# (1,916, then 2,837, then 3,847 at the same point). So each attempt is a session of its own
# (scripts/eco_route.sh): it takes up the wires of the nets listed beside the database it saves and
# routes. A stop on DRT-1231 lists the nets of the pin's cell and of the cells within 2 um of it, whose
# wires may cover the pin's access, and ends the session with exit status 3.
set reroute_file $build_dir/${to}_reroute.txt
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

set drc_report $report_dir/${to}_drc.rpt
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
    set nets [list [[$inst findITerm [string range $pin [expr {$index + 1}] end]] getNet]]
    foreach neighbour [cells_near $inst 2.0] {
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          lappend nets $net
        }
      }
    }
    set names [lsort -unique [lmap net $nets {$net getName}]]
    puts "eco route: stopped on $pin (DRT-1231); [llength $names] nets on it and its neighbours join the\
      nets routed again"
    puts $out [join $names \n]
  }
  close $out
  exit 3
}

if {$to ne "5_4_eco"} {
  save_stage $to
  exit
}

# Antennas left are reported.
check_antennas -report_file $report_dir/5_4_eco_antennas_final.rpt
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
