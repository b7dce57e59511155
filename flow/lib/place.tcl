# LANE GROUPS

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {__s?df} [[$inst getMaster] getName]]
}

# The flops whose D an input port reaches, or whose Q reaches an output port, through buffers only.
proc port_flops {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        if {[is_flop $inst] && $pin eq "D"} {
          lappend flops $inst
        } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[is_flop $inst] && $pin eq "Q"} {
          lappend flops $inst
        } elseif {[is_buffer $inst]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return [sort_by_name $flops]
}

# Moves cells to just inside the die edge opposite a pin, each next one a step further in, for the
# detailed placer to legalize.
proc place_beside_pin {insts port inward spacing} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [um 2.0]
  set step 0
  foreach inst $insts {
    set depth [um [expr {$inward + $step * $spacing}]]
    if {$x <= [$die xMin] + $edge} {
      set location [list [expr {[$die xMin] + $depth}] $y]
    } elseif {$x >= [$die xMax] - $edge} {
      set location [list [expr {[$die xMax] - $depth - [[$inst getMaster] getWidth]}] $y]
    } elseif {$y <= [$die yMin] + $edge} {
      set location [list $x [expr {[$die yMin] + $depth}]]
    } else {
      set location [list $x [expr {[$die yMax] - $depth}]]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr step
  }
  return $step
}

proc place_beside_pins {ports inward spacing} {
  set moved 0
  foreach port $ports {
    incr moved [place_beside_pin [port_flops $port] $port $inward $spacing]
  }
  return $moved
}

# A two-level buffer tree on a high-fanout signal net, built by location: one leaf buffer for each
# run of sinks along a serpentine over the die, and one trunk buffer for each group of nearby leaves.
# repair_design strings a long net like a reset into a chain of slew buffers, which breaks recovery.
proc buffer_net_by_location {net_name run_length group_size leaf_cell trunk_cell prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
      set pin_of([$iterm getInst]) [[$iterm getMTerm] getName]
    }
  }
  set ordered [serpentine $sinks $::scan_column_width]
  set leaves {}
  set leaf_index 0
  for {set first 0} {$first < [llength $ordered]} {incr first $run_length} {
    set run [lrange $ordered $first [expr {$first + $run_length - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach inst $run {
      lappend pins [get_pins "[$inst getName]/$pin_of($inst)"]
      incr x [inst_x $inst]
      incr y [inst_y $inst]
    }
    set location [list [to_um [expr {$x / [llength $run]}]] [to_um [expr {$y / [llength $run]}]]]
    set leaf [insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $leaf_cell \
      -location $location -buffer_name ${prefix}_leaf_$leaf_index -net_name ${prefix}_leaf_net_$leaf_index]
    lappend leaves [sta::sta_to_db_inst $leaf]
    incr leaf_index
  }

  set ordered [serpentine $leaves [expr {8 * $::scan_column_width}]]
  set trunk_index 0
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach inst $group {
      lappend pins [get_pins "[$inst getName]/A"]
      incr x [inst_x $inst]
      incr y [inst_y $inst]
    }
    set location [list [to_um [expr {$x / [llength $group]}]] [to_um [expr {$y / [llength $group]}]]]
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $trunk_cell \
      -location $location -buffer_name ${prefix}_trunk_$trunk_index -net_name ${prefix}_trunk_net_$trunk_index
    incr trunk_index
  }
  return [list $leaf_index $trunk_index]
}

# A point just inside the core opposite a port's pin, in microns.
proc inside_pin {port inward} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= [to_um [$die yMax]] - 1.0} {
    set y [expr {[to_um [$core yMax]] - $inward}]
  } elseif {$y <= [to_um [$die yMin]] + 1.0} {
    set y [expr {[to_um [$core yMin]] + $inward}]
  } elseif {$x <= [to_um [$die xMin]] + 1.0} {
    set x [expr {[to_um [$core xMin]] + $inward}]
  } else {
    set x [expr {[to_um [$core xMax]] - $inward}]
  }
  return [list $x $y]
}
