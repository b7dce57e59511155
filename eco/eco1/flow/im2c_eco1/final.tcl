source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# ANTENNAS, FILL AND FINAL VIEWS OF ECO 1

set ::clock_tree_built 1
open_stage eco1_antenna_routed

# Any pin still over the antenna rule after the repair stops the stage.
set antenna_nets [check_antennas -report_file $report_dir/eco1_antennas.rpt]
puts "eco1: $antenna_nets nets over the antenna rule"
if {$antenna_nets > 0} {
  error "eco1: $antenna_nets nets over the antenna rule, see $report_dir/eco1_antennas.rpt"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# DATABASE, DEF AND NETLIST

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/6_final.v

# EXTRACTION AND REPORT

extract_corners $build_dir/6_final
report_stage 6_final
