source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/scan.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads

open_stage 3_3_place_dp
set block [ord::get_db_block]

# The center of a set of pins: of each flop's cell, of a macro pin's own shapes.
proc center {iterms} {
  return [items_center [lmap iterm $iterms {pin_item $iterm}]]
}

# Gates that clock macro pins alone: each SRAM port's clock gate drives its one clock pin.
proc drives_macros_only {gate} {
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# The origin for a cell just outside a macro, facing one of its pins: beyond the edge that the pin
# lies on, centered on the pin. The detailed placer then takes it to the nearest free site.
proc beside_macro_pin {iterm master} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set distances [list \
    left [expr {$x - [$macro xMin]}] right [expr {[$macro xMax] - $x}] \
    bottom [expr {$y - [$macro yMin]}] top [expr {[$macro yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  switch $edge {
    left { return [list [expr {[$macro xMin] - $width}] [expr {$y - $height / 2}]] }
    right { return [list [$macro xMax] [expr {$y - $height / 2}]] }
    bottom { return [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $height}]] }
    default { return [list [expr {$x - $width / 2}] [$macro yMax]] }
  }
}

# CLOCK GATE CLONES

# A gate over more flops than a leaf's worth is split into clones, each placed among its own flops,
# which it clocks directly, so that a gate stands in the tree where a leaf buffer would. The enable
# and test enable are shared.
set leaf_size 24
# Leaves whose sinks spanned 300 um and more, half perimeter, gave clock slews of 150 to 557 ps at tt
# (run 14), against 150 ps.
set leaf_span [um 250.0]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_sink_limit $leaf_size

# Halves a set of pins along its longer side until each part is within the limit and the span.
proc bisect {iterms limit span} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $iterms] <= $limit && [spread_of $xs] + [spread_of $ys] <= $span} {
    return [list $iterms]
  }
  set axis [expr {[spread_of $xs] >= [spread_of $ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_location $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]]
}

proc spread_of {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc compare_location {axis a b} {
  return [expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [bisect $sinks $gate_sink_limit $leaf_span]
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  $gate setDoNotTouch $held
  if {[drives_macros_only $gate]} {
    lassign [beside_macro_pin [lindex $sinks 0] $gate_master] x y
  } else {
    lassign [center [lindex $groups 0]] x y
  }
  $gate setLocation $x $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [center [lindex $groups $index]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  if {[llength $groups] > 1} {
    puts "clock: [$gate getName] split into [llength $groups] gates over [llength $sinks] pins"
  }
}

# SCAN ENABLE OF THE GATES

# The clones share their gate's scan enable net, which then runs to every gate on the die (5.6 pF and
# a 38.9 ns slew in run 14). Each gate takes its scan enable instead from the enable tree's net at one
# of its own flops, which lies beside it.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set enable [[$iterm getInst] findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      reconnect [$inst findITerm SCE] [$enable getNet]
      incr moved
      break
    }
  }
}
puts "clock: $moved gates take their scan enable beside their flops"

# A gate drives its flops through one leaf buffer beside it. Driving 20 flops itself, an sdlclkp_4
# took 1.2 ns at ss, three times a leaf buffer (run 11). An SRAM port's gate drives its one clock
# pin itself, standing where the pin's leaf buffer stood, so that the pin is no deeper in the tree.
set gate_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_count 0
set macro_gate_count 0
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  if {[drives_macros_only $inst]} {
    incr macro_gate_count
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [pin_item $iterm]
    }
  }
  set leaf_input [lindex [drive_groups [list $loads] $gate_leaf_master [$inst getName]_leaf] 0]
  reconnect [lindex $leaf_input 0] $gated_net
  incr gate_count
}
puts "clock: $gate_count gates, each on a leaf buffer; $macro_gate_count SRAM port gates on their pins"

# SINKS HELD OUT OF THE TREES

# Lane capture flops get a short tree of their own beside their pins.
set lane_capture_ports {tx_fclk tx_* rx_fclk rx_*}
set lane_capture {}
foreach {clock_port pattern} $lane_capture_ports {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getName] ne $clock_port} {
      foreach flop [port_flops [$bterm getName]] {
        lappend pins [clock_pin $flop]
      }
    }
  }
  set pins [sort_by_name $pins]
  foreach iterm $pins {
    reconnect $iterm NULL
  }
  dict set lane_capture $clock_port $pins
}

# The forwarded clock's delay cell is joined to the output launch flops' leaf after the tree.
set forward_input [[lindex [output_clock_cells $output_clock_port] 1] findITerm A]
reconnect $forward_input NULL

# LANE TREES

# The tree builder gives each lane's other flops (the FIFO write side) a tree of their own.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The tree gets no non-default rule, because repair and global route have stopped on them
# (ODB-0445, GRT-0183).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets {tx_fclk rx_fclk} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 -apply_ndr none
report_cts -out_file $report_dir/4_cts_tree.rpt

# The tree builder does not hold its clusters to the diameter given: the receive FIFO's leaf
# clknet_leaf_5_rx_fclk drove 30 flops over 418 um and gave 179 ps of clock slew at tt (run 18),
# against 150 ps. A lane leaf whose flops span more than a core leaf may is split by location, and
# each part gets a copy of the leaf buffer at its center, on the same input net, so that the number
# of buffers on every path stays the same.
proc split_wide_leaves {clock_port span} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$clock_port [$net getName]]} {
      continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks [pin_item $iterm]
      }
    }
    set xs [lmap item $sinks {lindex $item 1}]
    set ys [lmap item $sinks {lindex $item 2}]
    if {$driver eq "NULL" || [llength $sinks] < 2 || [spread_of $xs] + [spread_of $ys] <= $span} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set groups [split_by_location $sinks [llength $sinks] $span]
    set inputs [drive_groups $groups $master [$net getName]_part]
    foreach input $inputs {
      reconnect [lindex $input 0] $parent
    }
    puts [format "clock: %s split into %d leaves" [$net getName] [llength $groups]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr split
  }
  return $split
}
foreach clock_port {tx_fclk rx_fclk} {
  split_wide_leaves $clock_port $leaf_span
}

# The tree builder can also leave a flop on a branch net beside the leaf buffers that the net drives:
# u_rx_lane.overflow_sticky sat on clknet_1_1__leaf_rx_fclk, which runs about 800 um to six leaf
# buffers, and its clock pin read 304 ps of slew at tt against 150 ps (run 30). Such sinks get a leaf
# buffer of their own, of the master of the net's other buffers, at their center on the same net, so
# that they stand on the same level as their neighbours.
proc leaves_for_branch_sinks {clock_port} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *$clock_port* [$net getName]]} {
      continue
    }
    set buffer_master NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
        set buffer_master $master
      } else {
        lappend sinks [pin_item $iterm]
      }
    }
    if {$buffer_master eq "NULL" || ![llength $sinks]} {
      continue
    }
    set groups [split_by_location $sinks [llength $sinks] $::leaf_span]
    foreach input [drive_groups $groups $buffer_master [$net getName]_sinks] {
      reconnect [lindex $input 0] $net
    }
    puts [format "clock: %d sinks on branch net %s moved to %d leaves of their own" [llength $sinks] \
      [$net getName] [llength $groups]]
    incr moved [llength $sinks]
  }
  return $moved
}
foreach clock_port {tx_fclk rx_fclk} {
  leaves_for_branch_sinks $clock_port
}

# CORE CLOCK TREE

# The tree builder made binary H-trees of clkbuf_16 at about 0.44 ns a level at ss, treated the
# clock gates as macros on a tree of their own, and balanced the two with delay buffers: flops came
# 3.2 to 5.0 ns after the pin (run 10). This tree is built by location instead: leaves of at most 24
# sinks (flops and SRAM clock pins), each driven by a clkbuf_16 at its center, and the gates beside
# them. Above them, each level puts at most eight inputs under one clkbuf_16; the top level puts at
# most four under each of its buffers, each driven by a root of its own at the pin. A single top buffer (run 13)
# drove eight branch buffers across the die, 1.19 pF with a 1.46 ns slew at global route. The leaf
# balance after the tree evens out what is left: the gated leaves, one cell deeper, and the leaves
# near the pin.
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set branch_fanout 8
set top_fanout 4

set core_net [[$block findBTerm core_clk] getNet]
set sinks {}
set gate_inputs {}
foreach iterm [$core_net getITerms] {
  if {[regexp {__s?dlclkp} [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_inputs [pin_item $iterm]
  } else {
    lappend sinks [pin_item $iterm]
  }
}
set leaf_inputs [drive_groups [split_by_location $sinks $leaf_size $leaf_span] $leaf_master core_clk_leaf]
set levels [build_levels [concat $leaf_inputs $gate_inputs] $branch_fanout $branch_master core_clk_branch \
  $core_net $top_fanout]
puts "clock: [llength $sinks] sinks on [llength $leaf_inputs] leaves, [llength $gate_inputs] gates beside them,\
  $levels levels above"

# ROOT

# A strong buffer just inside the edge drives the trunk from each clock pin.
proc buffer_at_pin {port} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inward 12.0
  if {$y >= [to_um [$die yMax]] - 1.0} {
    set y [expr {[to_um [$core yMax]] - $inward}]
  } elseif {$y <= [to_um [$die yMin]] + 1.0} {
    set y [expr {[to_um [$core yMin]] + $inward}]
  } elseif {$x <= [to_um [$die xMin]] + 1.0} {
    set x [expr {[to_um [$core xMin]] + $inward}]
  } else {
    set x [expr {[to_um [$core xMax]] - $inward}]
  }
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $::clock_root_buffer \
    -location [list $x $y] -buffer_name ${port}_root -net_name ${port}_root
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins after its root buffer, not one"
  }
  return [[lindex $loads 0] getInst]
}

# The netlist was edited outside the timer since the last estimate.
estimate_parasitics -placement
set core_root [buffer_at_pin core_clk]

# Each top buffer gets a root buffer of its own at the pin, so that no root drives more than one of
# the long wires across the die. One root over all four took 0.58 pF, its farthest top buffer saw a
# 1.41 ns slew at ss, and the latest leaf came at 4.60 ns against 4.23 ns with four roots (run 53).
proc split_root {root} {
  set block [ord::get_db_block]
  set input_net [[$root findITerm A] getNet]
  set output_net [[$root findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $root} {
      lappend loads $iterm
    }
  }
  set loads [lsort -command compare_iterms $loads]
  set index 1
  foreach load [lrange $loads 1 end] {
    set name [$root getName]_$index
    set buffer [odb::dbInst_create $block [$root getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    reconnect $load $net
    lassign [$root getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "clock: [llength $loads] top buffers on roots of their own"
}

proc compare_iterms {a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]
}

split_root $core_root

# OUTPUT LANE

# Every launch flop of the output lane and the forwarded clock's delay cell share one leaf, the one
# that already clocks most of the flops.
set launch_pins {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]] && [$bterm getName] ne $output_clock_port} {
    foreach flop [port_flops [$bterm getName]] {
      lappend launch_pins [clock_pin $flop]
    }
  }
}
set launch_pins [sort_by_name $launch_pins]
set counts {}
foreach iterm $launch_pins {
  dict incr counts [$iterm getNet]
}
set launch_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
foreach iterm [concat $launch_pins [list $forward_input]] {
  if {[$iterm getNet] ne $launch_leaf} {
    reconnect $iterm $launch_leaf
  }
}
puts "clock: [llength $launch_pins] output launch flops and the forwarded clock on [$launch_leaf getName]"

# LANE CAPTURE TREES

# One buffer at the middle of each lane's capture flops, fed straight from the clock pin beside the
# root buffer of the rest of the lane. A clkbuf_8 over the receive lane's 26 flops gave them a clock
# slew of 165 ps at tt against the 150 ps limit (run 15); a clkbuf_16 drives them.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
dict for {clock_port pins} $lane_capture {
  buffer_at_pin $clock_port
  set port_net [[$block findBTerm $clock_port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${clock_port}_capture_buffer]
  set net [odb::dbNet_create $block ${clock_port}_capture]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lassign [center $pins] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "clock: [llength $pins] capture flops on ${clock_port}_capture"
}

# CONSTRAINTS AGAIN

# With the tree built, the constraints are read again, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# LEAF BALANCE

# Leaves far from the pin come late and those near it early. Each leaf whose latest sink at ss leads
# the latest leaf by more than the allowance gets delay buffers ahead of its buffer, about 0.25 ns
# each, until it is within reach of the latest. An SRAM port's gate is its pin's leaf driver and is
# balanced the same way: without it, the pins came up to 1.1 ns ahead of the latest gated flops at
# ss, against a skew limit of 0.8 ns (run 47).
set balance_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set balance_allowance 0.45
set balance_step 0.25

proc sink_latency {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $arrival
}

set leaf_buffers {}
set leaf_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_leaf_|_leaf_0$} [$inst getName]]} {
    lappend leaf_buffers $inst
    dict set leaf_pins $inst {A X}
  } elseif {[regexp {__s?dlclkp} [[$inst getMaster] getName]] && [drives_macros_only $inst]} {
    lappend leaf_buffers $inst
    dict set leaf_pins $inst {CLK GCLK}
  }
}
set leaf_latency {}
foreach buffer $leaf_buffers {
  set latest 0.0
  foreach iterm [[[$buffer findITerm [lindex [dict get $leaf_pins $buffer] 1]] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set latest [expr {max($latest, [sink_latency $iterm])}]
    }
  }
  dict set leaf_latency $buffer $latest
}
set latest_leaf [tcl::mathfunc::max {*}[dict values $leaf_latency]]
set inserted 0
dict for {buffer latency} $leaf_latency {
  set lead [expr {$latest_leaf - $latency}]
  if {$lead <= $balance_allowance} {
    continue
  }
  set count [expr {int(ceil(($lead - $balance_allowance) / $balance_step))}]
  set input [$buffer findITerm [lindex [dict get $leaf_pins $buffer] 0]]
  lassign [$buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [$buffer getName]_delay$index
    set delay [odb::dbInst_create $block $balance_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $net
    reconnect $input $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set input [$delay findITerm A]
    incr inserted
  }
}
puts [format "clock: latest leaf %.2f ns at ss, %d delay buffers on %d leaves" $latest_leaf $inserted \
  [llength $leaf_buffers]]
estimate_parasitics -placement

# LANE DOMAIN DELAY

# In shift the scan enable is a port path to every register, and sign-off holds each within 1.2 ns
# of the scan clock's mean arrival. The lanes' FIFO sides came 1.8 to 2.3 ns ahead of the core at ss
# (run 14), so delay buffers ahead of each lane's root bring them to within the allowance of the
# core's mean. The capture flops keep their own short tree for pin timing.
set lane_allowance 0.7
set lane_step 0.2

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc lane_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {![string match *capture_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]
foreach clock_port {tx_fclk rx_fclk} {
  set lane_mean [mean_arrival [lane_pins $clock_port]]
  set count [expr {int(ceil(($core_mean - $lane_allowance - $lane_mean) / $lane_step))}]
  set root NULL
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[string match ${clock_port}_root* [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${clock_port}_delay$index
    set delay [odb::dbInst_create $block $balance_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $net
    reconnect $input $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set input [$delay findITerm A]
  }
  puts [format "clock: %s FIFO side at %.2f ns against the core's %.2f ns at ss, %d delay buffers" \
    $clock_port $lane_mean $core_mean [expr {max($count, 0)}]]
}
estimate_parasitics -placement
foreach clock_port {tx_fclk rx_fclk} {
  puts [format "clock: %s FIFO side now at %.2f ns" $clock_port [mean_arrival [lane_pins $clock_port]]]
}
report_clock_latency -clocks {core_clk tx_fclk rx_fclk} -scenes slow > $report_dir/4_cts_latency.rpt

# TIMING REPAIR

# The output lane is matched to out_fclk by construction, so repair leaves the nets from its launch
# flops to the pins alone. Its cells stay free, because repair stops on a dont-touch cell whose
# reset or clock net it buffers.
set output_lane_nets [output_lane_nets $output_clock_port]
foreach net $output_lane_nets {
  $net setDoNotTouch 1
}

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05

foreach net $output_lane_nets {
  $net setDoNotTouch 0
}

# DETAILED PLACEMENT

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORT AND SAVE

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -scenes slow >> $report_dir/4_cts.rpt
report_clock_skew -scenes fast >> $report_dir/4_cts.rpt
save_stage 4_cts
