source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/scan.tcl
set_thread_count $threads

open_stage 3_3_place_dp
set block [ord::get_db_block]

# Dont-touch cells refuse new connections, so their flag is lifted around each change.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# CLOCK GATE CLONES

# A gate over more flops than this is split into clones, each placed among its own flops, so that no
# gated branch is more than two buffers deep. The enable and test enable are shared.
set gate_sink_limit 400

# Halves a set of pins along its longer side until each part is within the limit.
proc bisect {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[spread_of $xs] >= [spread_of $ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_location $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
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
  set groups [bisect $sinks $gate_sink_limit]
  lassign [center [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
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

# SINKS HELD OUT OF THE TREE

# The tree builder gave the SRAM clock pins a macro tree of their own, up to 1.8 ns later than the
# latest flop at ss, with long wires into the outer channels. They are taken off core_clk here and
# hung on the nearest leaves of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {clk0 clk1} {
      lappend sram_clock_pins [$inst findITerm $pin]
      reconnect [$inst findITerm $pin] NULL
    }
  }
}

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
  set pins [lsort -unique $pins]
  foreach iterm $pins {
    reconnect $iterm NULL
  }
  dict set lane_capture $clock_port $pins
}

# The forwarded clock's delay cell is joined to the output launch flops' leaf after the tree.
set forward_input [[lindex [output_clock_cells $output_clock_port] 1] findITerm A]
reconnect $forward_input NULL

# CLOCK TREE

set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 30
set clock_cluster_diameter 100

# The gates form the tree builder's macro tree. Clusters of three within 300 um put them 2.2 to
# 2.8 ns from the pin at ss, where the stock clusters spread them from 2.0 to 3.3 ns.
set gate_cluster_size 3
set gate_cluster_diameter 300

# The tree gets no non-default rule, because repair and global route have stopped on them
# (ODB-0445, GRT-0183).

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -apply_ndr none
report_cts -out_file $report_dir/4_cts_tree.rpt

# ROOT

# The tree builder leaves each root buffer in the middle of its sinks, with the trunk from the pin
# driven by the port. A strong buffer just inside the edge now drives that trunk. The builder takes
# any net that a clock buffer already drives as done, so this comes after it.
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

set core_root [buffer_at_pin core_clk]

# TREE NETS

# Nets of the ungated core_clk tree below the root, reached through buffers alone: leaves clock
# flops alone, branches buffers alone. Dummy loads of the tree builder have no output net.
proc tree_nets {root} {
  set leaves {}
  set branches {}
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_flop $inst]} {
        incr flops
      } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        incr buffers
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    if {$flops && !$buffers} {
      lappend leaves $net
    } elseif {!$flops} {
      lappend branches $net
    }
  }
  return [list $leaves $branches]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# HEAVY BRANCHES

# The last level of the builder's H-tree drives up to 20 leaf buffers a few hundred um apart, with
# 0.7 ns slews at ss. Each such driver is cloned, and each half of its loads gets one of the two
# buffers at its middle.
set branch_fanout_limit 12
lassign [tree_nets $core_root] leaves branches
foreach net $branches {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $branch_fanout_limit} {
    continue
  }
  set driver [driver_of $net]
  lassign [bisect $loads [expr {([llength $loads] + 1) / 2}]] first second
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_clone]
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set clone_net [odb::dbNet_create $block [$net getName]_clone]
  $clone_net setSigType CLOCK
  [$clone findITerm X] connect $clone_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [center $second] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lassign [center $first] x y
  $driver setLocation $x $y
  puts "clock: [$driver getName] split over [llength $loads] loads"
}

# LEAVES

lassign [tree_nets $core_root] leaves branches
puts "clock: [llength $leaves] ungated leaves of core_clk"

proc nearest_leaf {leaves x y} {
  set best {}
  foreach net $leaves {
    lassign [[driver_of $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return $best
}

# SRAM CLOCK PINS

# Each SRAM clock pin joins the nearest leaf that clocks flops alone. A net that also feeds leaf
# buffers runs long already, and an SRAM pin on one saw a 0.8 ns slew at ss.
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  lassign [nearest_leaf $leaves [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    distance net
  reconnect $iterm $net
  puts [format "clock: %s/%s on %s, %.0f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [to_um $distance]]
}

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
set launch_pins [lsort -unique $launch_pins]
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
# root buffer of the rest of the lane.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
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
report_clock_latency -clocks {core_clk tx_fclk rx_fclk} -scenes slow > $report_dir/4_cts_latency.rpt

# TIMING REPAIR

# The output lane is matched to out_fclk by construction, so repair leaves the nets from its launch
# flops to the pins alone. Its cells stay free, because repair stops on a dont-touch cell whose
# reset or clock net it buffers.
set output_lane_nets {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]] && [$bterm getName] ne $output_clock_port} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      lappend output_lane_nets $net
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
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
