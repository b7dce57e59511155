source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage 5_2_drt

# FILL CELLS

# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# SAVE

# Fill changes no net, so the stage reports no timing; the ECO stage extracts and reports it.
save_stage 5_3_fill
