# SWAP

# Each kit flop is replaced by its scan twin of the same drive (dfxtp_1 by sdfxtp_1), under the same name.
# The scan enable is joined at once. Scan data stays open until the chains are stitched after placement.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> flop]} {
      continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
      error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# CLOCK DOMAINS

# The port that clocks a pin, and whether the clock arrives inverted, found by walking back through
# buffers, inverters and clock gates.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master_name]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?buf|__clkdlybuf|__dlygate|__dlymetal} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_pin {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  return $iterm
}

# Flops that capture on the falling edge: a CLK_N pin, or an odd number of inverters from the port.
proc falling_edge {inst inverted} {
  set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
  return [expr {$falling ^ $inverted}]
}

# ORDER

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Serpentine order: columns of about the given width in um, down the first, up the next, an even
# number of them so that the chain starts and ends at the north edge. Locations are in database units:
# compared with the width in um, every column held one flop, so the order went by x
# alone: in run 18, 3,520 chain hops were longer than 400 um.
proc serpentine {flops column_width} {
  if {![llength $flops]} {
    return {}
  }
  set by_x [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set x0 [inst_x [lindex $by_x 0]]
  set x1 [inst_x [lindex $by_x end]]
  set width [expr {$column_width * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns [expr {max(2, 2 * round(($x1 - $x0) / double($width) / 2.0))}]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set by_y [lsort -integer -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $members]
    if {$column % 2 == 0} {
      set by_y [lreverse $by_y]
    }
    lappend ordered {*}$by_y
  }
  return $ordered
}

# A synchronizer's first stage: inside a synchronizer wrapper, and its output feeds another flop of
# that wrapper.
proc sync_first_stage {inst patterns} {
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    return 0
  }
  set prefix [join [lrange [split [$inst getName] .] 0 end-1] .]
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    return 0
  }
  foreach sink [[$q getNet] getITerms] {
    set other [$sink getInst]
    if {$other ne $inst && [[$sink getMTerm] getName] eq "D"
        && [string match $prefix.* [$other getName]]} {
      return 1
    }
  }
  return 0
}

# STITCH

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

# Joins the flops in order from scan_in[chain], and drives scan_out[chain] from the last one through
# an AND with test_mode, so that the port stays low in functional mode.
proc stitch_chain {chain flops test_mode_port and_cell} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_drivers $old_net
  }
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $and_cell] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $test_mode_port] getNet]
  [$gate findITerm X] connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $gate setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 10000)}] \
    [expr {[$core yMax] - 20000}]
  $gate setPlacementStatus PLACED
}

# Tie cells and buffers left driving nothing once a port is rewired.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    set next NULL
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A buffer tree on the scan enable: one leaf buffer for each run of consecutive flops of a chain,
# which lie together, and one trunk buffer for each group of nearby leaves. Without it the enable
# is one net to every scan flop, and repair stalls on its Steiner tree.
proc buffer_scan_enable {enable_port chain_orders run_length group_size leaf_cell trunk_cell} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set leaves {}
  set leaf_index 0
  foreach order $chain_orders {
    for {set first 0} {$first < [llength $order]} {incr first $run_length} {
      set run [lrange $order $first [expr {$first + $run_length - 1}]]
      set pins {}
      set x 0
      set y 0
      foreach inst $run {
        lappend pins [get_pins "[$inst getName]/SCE"]
        incr x [inst_x $inst]
        incr y [inst_y $inst]
      }
      set location [list [to_um [expr {$x / [llength $run]}]] [to_um [expr {$y / [llength $run]}]]]
      set leaf [insert_buffer -net [get_nets [$enable_net getName]] -load_pins $pins -buffer_cell $leaf_cell \
        -location $location -buffer_name scan_enable_leaf_$leaf_index -net_name scan_enable_leaf_net_$leaf_index]
      lappend leaves [sta::sta_to_db_inst $leaf]
      incr leaf_index
    }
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
    insert_buffer -net [get_nets [$enable_net getName]] -load_pins $pins -buffer_cell $trunk_cell \
      -location $location -buffer_name scan_enable_trunk_$trunk_index -net_name scan_enable_trunk_net_$trunk_index
    incr trunk_index
  }
  return [list $leaf_index $trunk_index]
}
