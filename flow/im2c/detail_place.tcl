source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/place.tcl
set_thread_count $threads

open_stage 3_2_scan
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR

# The output clock's own cells are left as built, so that its delay stays matched to the output data.
set_dont_touch [get_nets $output_clock_port]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over ports that the flow constraints hold constant (the scan outputs, gated by
# test_mode), so every signal port still joined to logic other than one port buffer gets one here.
set block [ord::get_db_block]
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [$bterm getName] in {core_clk tx_fclk rx_fclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer \
    -net_name ${name}_port_net -location [inside_pin [$bterm getName] 4.0]
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count more"

# OUTPUT LANE LOADS

# A launch flop that also feeds the core drives those loads through a buffer of its own, so that its
# output toward the pin stays light: out_valid took 1.39 ns from clock to output at ss with them
# (run 15 trial). The buffer's name drops the flop name's escapes, which a SPEF cannot carry.
set lane_nets [output_lane_nets $output_clock_port]
foreach net $lane_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [is_buffer $driver]} {
    continue
  }
  set core_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load_output [[$iterm getInst] findITerm X]
    if {$load_output ne "NULL" && [$load_output getNet] in $lane_nets} {
      continue
    }
    lappend core_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $core_loads]} {
    lassign [$driver getLocation] x y
    insert_buffer -net [get_nets [$net getName]] -load_pins $core_loads -buffer_cell sky130_fd_sc_hd__buf_4 \
      -buffer_name [string map {\\ {} [ _ ] {} $ {}} [$driver getName]]_core_loads -location [list [to_um $x] [to_um $y]]
    puts "output lane: [$driver getName] drives [llength $core_loads] core loads through a buffer"
  }
}

# RESET TREES

# Each domain's synchronized reset gets a tree by location before repair, so recovery sees a few
# buffer stages rather than a chain.
foreach net_name {core_rst_n tx_rst_n rx_rst_n} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 64} {
    lassign [buffer_net_by_location $net_name 24 16 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 $net_name] leaves trunks
    puts "reset tree $net_name: $leaves leaf and $trunks trunk buffers"
  }
}
# The output lane is matched to out_fclk by construction, so repair leaves the nets from its launch
# flops to the pins alone, as in the later stages. A repair buffer on out_data[5] cost 0.27 ns of
# output setup at ss (run 14).
set output_lane_nets [output_lane_nets $output_clock_port]
foreach net $output_lane_nets {
  $net setDoNotTouch 1
}
# The flow constraints hold test_mode at 0, and repair passes over a constant net: its port buffer
# drove the eight scan output gates along the north edge and the reset bypasses, 2.57 ns of slew at
# ss in sign-off, which holds the port constant too but still checks the slew (run 21). The net is
# repaired as a signal, and held constant again for timing repair.
unset_case_analysis [get_ports $test_mode_port]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports $test_mode_port]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 1]

# SETUP REPAIR

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 20 -max_passes 200
foreach net $output_lane_nets {
  $net setDoNotTouch 0
}

# DETAILED PLACEMENT

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT AND SAVE

estimate_parasitics -placement
report_stage 3_3_place_dp
save_stage 3_3_place_dp
