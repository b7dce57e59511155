# DESIGN

set design im2c
# The build folder can be moved, as CI does for its short flow.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/im2c"}]
set report_dir $build_dir/reports
set view_dir $build_dir/views
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_setup $platform_dir/setRC.tcl
set track_setup $platform_dir/make_tracks.tcl

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib

set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set port_buffer sky130_fd_sc_hd__buf_4
set dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
}
set dont_use_logic {sky130_fd_sc_hd__clk* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set dont_use_flops {sky130_fd_sc_hd__edf*}

# Delay targets of technology mapping, in ps (see flow/synth.tcl): the multipliers' sums, and the rest.
set abc_sum_target 3000
set abc_delay_target 5000

# MACROS

# Run-time copies of the SRAM views are made by flow/sram_views.tcl.
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $view_dir/$master.lef
  lappend sram_libs $view_dir/${master}_TT_1p8V_25C.lib
}

# Macro rows, west to east, by instance path
set north_macros {u_envelope.u_env_window u_fft.u_fft_delay u_bin_proc.u_fft_reorder u_align.u_rx_align}
set south_macros {u_bin_proc.u_tx_spectra u_bin_proc.u_weights u_bin_proc.u_bin_power}
set macro_cell u_sram
set macro_edge_gap 50.0
set macro_gap 60.0
set macro_halo 4.0

# SRAM top edges stand at a set offset above a multiple of the 6.9 um routing grid, so that the pins
# along them, 1.06 um deep, reach the grid cell outside the macro. The south row (R0) has its port 1
# pins on its top edge, which routed at 0.8 um. The north row (MX) has its port 0 pins on its top,
# outer edge: at 0.8 um they could be reached only across a grid row boundary inside the macro,
# which left 149 overflow in 62 grid cells along that edge in global route (run 10). At 3.5 um, the
# offset at which every bottom edge routed, each pin lies in one grid cell whose upper boundary is
# outside the macro.
#
# At 0.8 um the south row routes without overflow but not straight. The global router takes every
# vertical edge out of the grid cells that a macro touches, also the upward edges of the row that
# holds the macro's top 0.8 um, and gives a top-edge pin one track back only on the edge out of the
# cell where it places the pin, which lies inside the macro. The nets of u_tx_spectra's read port ran
# along that row to the macro's end and back: 32 of its 41 port 1 nets more than 100 um longer than
# their half perimeter in the first global route on run 31's tree database, 15,646 um in all, and
# repair then buffered the detour (12 to 14 buffers on the half-cycle read that missed setup in runs
# 25 to 30). With the top edge 0.3 um below a grid line (6.6 um), the pins and the macro's top row of
# grid cells coincide, and the same route on the same database left none of the 41 over 100 um
# (118 um in all); the port 0 pins on the outer edges were unchanged. Placed at 6.6 um from the
# floorplan on (run 33), the row gave another placement, whose core_clk tree came 0.36 ns later at
# its latest leaf. The floorplan keeps 0.8 um, and the global-route stage can move the south row to
# its routing offset (1.1 um down, away from the cells above it) and build the supply grid again
# before the first route (flow/im2c/global_route.tcl). At 6.6 um there (run 35) the router stopped in
# the stage's repair_design with a heap underflow in its maze route (GRT-0183) on a net that repair
# had made, not yet traced; the routing offset is left at 0.8 um, which moves nothing.
set macro_grid_pitch 6.9
set macro_grid_offset_north 3.5
set macro_grid_offset_south 0.8
set macro_route_offset_south 0.8

# FLOORPLAN SIZE

# Placed cells and taps of run 05 (0.83 mm2) with room for the trees and hold buffers; set again at
# RTL freeze from the routed cell area.
set cell_area_estimate 850000.0
set core_utilization 0.45
set aspect_ratio 1.5
set core_margin_x [expr {21 * $site_width}]
set core_margin_y [expr {4 * $row_height}]

# Keep-out, south-east corner of the die
set keepout_width_fraction 0.20
set keepout_height_fraction 0.25

# CONSTRAINTS

# The flow times the functional mode with the scan ports free (constraints/im2c_flow.sdc). Shift
# hold is repaired in a session of its own on the shift constraints (flow/lib/flow.tcl).
set flow_sdc constraints/im2c_flow.sdc
set shift_sdc constraints/im2c_shift.sdc
set output_clock_port out_fclk

# ROUTING

set signal_layer_bottom met1
set signal_layer_top met4
set clock_layer_bottom met3
set supply_layer_top met5
set pin_layer_vertical met2
set pin_layer_horizontal met3

# PLACEMENT

# At 0.40 the logic filled the band between the macro rows and left the die's edges empty. The
# global router then took 1,459 nets more than 500 um round full grid cells, and 3,094 pins broke the
# slew limit before repair (run 15's tree database). At 0.33 the cells reach the edges: 220 such
# nets, 853 slew misses, and placed setup at ss -0.34 ns against -0.41 (run 17).
set place_density 0.33
# Global placement is timing-driven (about 45 minutes at 10 threads); CI's short flow, which judges
# the floorplan and scan settings, places without it.
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set place_padding 1
set gr_adjustments {met1 0.30 met2 0.25 met3 0.10 met4 0.10}

# Lane flops are set this far inside the die edge, each next flop of a port a step further in.
set lane_port_patterns {tx_* rx_* out_*}
set lane_clock_ports {tx_fclk rx_fclk out_fclk}
set lane_flop_inward 16.0
set lane_flop_spacing 14.0

# PICTURES

# Highlight group and instance name patterns of each unit in the layout picture (flow/image.tcl).
# Synthesis keeps the hierarchical names of registers and macros only, so the colours show where each
# unit's flops stand; its gates stay grey.
set image_units {
  0 {u_fft.*}
  1 {u_bin_proc.*}
  2 {u_envelope.*}
  3 {u_align.*}
  4 {u_constraint.*}
  5 {u_config.*}
  6 {u_tx_lane.* u_rx_lane.*}
  7 {u_reset_* u_clock_* out_*}
}

# SCAN

set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 tx_fclk
  7 rx_fclk
}
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_and_cell sky130_fd_sc_hd__and2_1
set sync_patterns {*u_sync* *u_reset_*}
set scan_column_width 40.0
