source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage 5_1_grt

# DETAILED ROUTE

set drc_report $report_dir/5_2_drt_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS

# Nets that still break the antenna rule on the real wires get diodes, one repair pass a round as
# the repair asks for on detailed routes, and the changed nets are routed again; at most three
# rounds. Run 13, without jumpers on the global routes, found 3,561 nets and took 25,558 diodes in
# its first pass.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $report_dir/5_2_drt_antennas.rpt

# SAVE AND REPORT

# The database is saved before extraction, which drops the router's patches. Timing is reported on
# the extracted wires of both corners.
save_stage 5_2_drt
set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
extract_corners $build_dir/5_2_drt
report_stage 5_2_drt
set out [open $report_dir/5_2_drt.rpt a]
puts $out "router violations $markers"
close $out
puts "router violations $markers"
