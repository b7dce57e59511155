source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage 5_1_grt

# DETAILED ROUTE

set drc_report $report_dir/5_2_drt_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS

# Nets rerouted by the detailed router can break the antenna rule again. Diodes are added and the
# changed nets are routed once more.
if {[check_antennas]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $report_dir/5_2_drt_antennas.rpt

# REPORT AND SAVE

estimate_parasitics -global_routing
report_stage 5_2_drt
set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
set out [open $report_dir/5_2_drt.rpt a]
puts $out "router violations $markers"
close $out
puts "router violations $markers"
save_stage 5_2_drt
