# ECO ON A ROUTED DATABASE
#
# What an edit between global_route -start_incremental and -end_incremental changed, so that only
# those cells move and only those nets are routed again.

# Every cell's master and location, and every signal net's pins, as they stand.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells pins $pins]
}

# Locks every placed cell whose master is unchanged since the snapshot, so that the legalization that
# follows moves only new and resized cells. Returns the locked cells, to be set PLACED again.
proc eco_lock_unchanged {snapshot} {
  set cells [dict get $snapshot cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The nets on every new, resized or moved cell and every net whose pins changed since the snapshot.
# A removed buffer joins two nets whose wires each reached only the buffer. Returns a dictionary of
# name and net, and the number of changed cells.
proc eco_changed_nets {snapshot} {
  set cells [dict get $snapshot cells]
  set pins [dict get $snapshot pins]
  set block [ord::get_db_block]
  set changed_nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $changed_nets $name]
        && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
      dict set changed_nets $name $net
    }
  }
  return [list $changed_nets $changed]
}

# Takes up the wires of the nets given (a dictionary of name and net).
proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ANTENNA BUFFERS

# Gate area of each input pin of a master, from the LEF files given (ANTENNAGATEAREA).
proc lef_gate_areas {lef_files} {
  set areas {}
  foreach file $lef_files {
    set in [open $file]
    set macro ""
    set pin ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $macro ne "" && $pin ne ""} {
        dict set areas $macro/$pin $area
      }
    }
    close $in
  }
  return $areas
}

# The pins of an antenna report that need more diodes than the limit, with the worst side-area ratio
# and the ratio that its piece is allowed, by the count of insert_antenna_diodes (flow/lib/flow.tcl).
proc antenna_pins_over {report_file diode_limit} {
  set diode_area 0.4347
  set over {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    regexp {^\s*Pin:\s+(\S+)} $line -> pin
    regexp {Partial area ratio:\s+(\S+)} $line -> ratio
    if {![regexp {Required ratio:\s+(\S+).*VIOLATED} $line -> required]} {
      continue
    }
    if {$required <= 400} {
      set count [expr {int(ceil((($ratio - 2609) / 400.0 + 0.0225) / $diode_area))}]
    } else {
      set count [expr {int(ceil(($ratio - $required) / 400.0 / $diode_area))}]
    }
    if {$count > $diode_limit && (![dict exists $over $pin] || [lindex [dict get $over $pin] 0] < $ratio)} {
      dict set over $pin [list $ratio $required]
    }
  }
  close $report
  return $over
}

# Each pin of an antenna report that needs more than the diode limit gets a buffer beside it: the long
# wire then ends at the buffer's input, whose gate area is larger than the pin's (a buf_8 has 0.7425
# um2 against 0.06 on an SRAM input and 0.159 on a flop's D), and the short net from the buffer to the
# pin carries the buffer's output diffusion. The buffer's input gets the diodes that the wire's ratio,
# scaled by the two gate areas, still needs (one at least). Clock pins are left, since a buffer would
# unbalance the tree. Pins in the list skip are left too. Returns the nets whose pins changed. Cells are
# placed beside their pins and want a detailed_placement.
proc insert_antenna_buffers {report_file prefix diode_limit gate_areas {skip {}}} {
  set diode_area 0.4347
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set buffer_gate [dict get $gate_areas sky130_fd_sc_hd__buf_8/A]
  set buffers 0
  set diodes 0
  set clock_pins 0
  set nets {}
  dict for {pin figures} [antenna_pins_over $report_file $diode_limit] {
    lassign $figures ratio required
    if {$pin in $skip} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      incr clock_pins
      continue
    }
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_areas $key]} {
      error "antenna buffers: no gate area for $key"
    }
    set scaled [expr {$ratio * [dict get $gate_areas $key] / $buffer_gate}]
    if {$required <= 400} {
      set count [expr {int(ceil((($scaled - 2609) / 400.0 + 0.0225) / $diode_area))}]
    } else {
      set count [expr {int(ceil(($scaled - $required) / 400.0 / $diode_area))}]
    }
    set count [expr {max($count, 1)}]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      lassign [$inst getLocation] x y
    }
    set name $prefix[incr buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    for {set index 0} {$index < $count} {incr index} {
      set diode [odb::dbInst_create $block $diode_master ${name}_diode_$index]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr diodes
    }
    lappend nets $net $new_net
  }
  puts "antenna buffers $buffers with $diodes diodes, $clock_pins clock pins left"
  return [dict create buffers $buffers diodes $diodes clock_pins $clock_pins nets $nets]
}

# Setup slack at a pin, in ns, from the timing of the session (a pin of an antenna report, named as
# the database names it). A pin without a timed path reads as 1e30; a pin that timing does not know
# is an error.
proc pin_setup_slack {pin} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    error "pin setup slack: [llength $pins] timing pins for $pin"
  }
  set slack [get_property $pins slack_max]
  if {![string is double -strict $slack] || $slack > 1e29} {
    return 1e30
  }
  return $slack
}
