source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# The stage before is the ECO round, or fill where make is given ECO=0.
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_4_eco"}]

# NET NAMES

# The global-route stage renames nets apart from instances (flow/lib/flow.tcl); cells added since then
# are checked again here, for the netlist.
puts "final: [rename_nets_apart_from_instances] nets renamed apart from instances"

# DATABASE, DEF AND NETLIST

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/6_final.v

# EXTRACTION

# One SPEF for each corner, from the PDK's rules for its RC: max with the slow corner, min with the fast.
extract_corners $build_dir/6_final

# REPORT

report_stage 6_final
report_clock_skew -scenes slow >> $report_dir/6_final.rpt
report_clock_skew -scenes fast >> $report_dir/6_final.rpt
