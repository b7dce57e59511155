source $::env(CHECK_SETUP)
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/flow.tcl
source flow/lib/place.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)]} {
  puts "edit: $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set failures 0

proc result {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]

# ROUTING LAYERS

# The settings must match the specification's layers in the locked limits.
set limits [read [open signoff/$design.limits.toml]]
regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> limit_top
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply
set layer_levels {met1 1 met2 2 met3 3 met4 4 met5 5}
set layers_ok [expr {$signal_layer_bottom eq "met1" && $signal_layer_top eq $limit_top
  && $supply_layer_top eq $limit_supply
  && [dict get $layer_levels $clock_layer_bottom] <= [dict get $layer_levels $limit_top]
  && [dict get $layer_levels $pin_layer_vertical] <= [dict get $layer_levels $limit_top]
  && [dict get $layer_levels $pin_layer_horizontal] <= [dict get $layer_levels $limit_top]}]
result "routing layers" $layers_ok \
  "signals $signal_layer_bottom-$signal_layer_top, clocks from $clock_layer_bottom, pins $pin_layer_vertical and $pin_layer_horizontal, supply to $supply_layer_top; limits $limit_top and $limit_supply"

# UTILIZATION

set keepout_x0 [um [expr {$die_width * (1.0 - $keepout_width_fraction)}]]
set keepout_y1 [um [expr {$die_height * $keepout_height_fraction}]]
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]
  - [to_um [expr {[$core xMax] - $keepout_x0}]] * [to_um [expr {$keepout_y1 - [$core yMin]}]]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
# Fill cells (class CORE SPACER) only close the rows of a routed database and are not counted.
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $core_utilization + 0.05}] [format \
  "%.1f%% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f), target %.0f%%" [expr {100 * $utilization}] \
  $core_area $cell_area $tap_area $macro_area [expr {100 * $core_utilization}]]

# KEEP-OUT

set inside {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 0 [$die xMax] $keepout_y1]} {
    lappend inside "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x0 0 [$die xMax] $keepout_y1]} {
    lappend inside "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getName] ne $supply_layer_top
          && [overlaps $box $keepout_x0 0 [$die xMax] $keepout_y1]} {
        lappend inside "[$layer getName] shape of [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout_x0 0 [$die xMax] $keepout_y1]
          && [[$box getTechLayer] getName] ne $supply_layer_top} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
result keep-out [expr {![llength $inside]}] \
  "[llength $inside] rows, instances or met1-met4 shapes inside [lrange $inside 0 4]"

# KEEP-OUT WIRES

# Every net's routed wire is decoded into segments, patches and vias. A shape that only touches the
# keep-out's edge is clear. The decoder's getRect cannot be called from Tcl, so a patch's offsets are
# read from the wire's own data at the opcode's index. The loop sits in a proc, where Tcl compiles
# its variables, because it reads every wire of a routed database.
proc trace_wires {block x0 y0 x1 y1} {
  set decoder [odb::dbWireDecoder]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    set opcodes([set odb::dbWireDecoder_$name]) $name
  }
  set end $odb::dbWireDecoder_END_DECODE
  set routed 0
  set segments 0
  set patches 0
  set vias 0
  set strays 0
  set stray_nets {}
  set fault ""
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set hits 0
    set failed [catch {
      $decoder begin $wire
      set start 1
      while {[set opcode [$decoder next]] != $end} {
        set kind $opcodes($opcode)
        set shape 0
        switch $kind {
          PATH - JUNCTION - SHORT - VWIRE {
            set half [expr {[[$decoder getLayer] getWidth] / 2}]
            set rule NULL
            set start 1
          }
          RULE {
            set layer_rule [$decoder getRule]
            set half [expr {[$layer_rule getWidth] / 2}]
            set rule [$layer_rule getNonDefaultRule]
          }
          POINT - POINT_EXT {
            if {$kind eq "POINT"} {
              lassign [$decoder getPoint] x y
              set ext $half
            } else {
              lassign [$decoder getPoint_ext] x y ext
            }
            if {$start || ($kind eq "POINT_EXT" && $x == $px && $y == $py)} {
              set start 0
            } elseif {$y == $py} {
              set left [expr {$x > $px ? $px - $pext : $x - $ext}]
              set right [expr {$x > $px ? $x + $ext : $px + $pext}]
              set bottom [expr {$y - $half}]
              set top [expr {$y + $half}]
              set shape 1
              incr segments
            } else {
              set left [expr {min($x, $px) - $half}]
              set right [expr {max($x, $px) + $half}]
              set bottom [expr {$y > $py ? $py - $pext : $y - $ext}]
              set top [expr {$y > $py ? $y + $ext : $py + $pext}]
              set shape 1
              incr segments
            }
            set px $x
            set py $y
            set pext $ext
          }
          VIA - TECH_VIA {
            set via [expr {$kind eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
            if {![info exists via_boxes($via)]} {
              set box [$via getBBox]
              set via_boxes($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $via_boxes($via) left bottom right top
            set left [expr {$px + $left}]
            set bottom [expr {$py + $bottom}]
            set right [expr {$px + $right}]
            set top [expr {$py + $top}]
            set shape 1
            incr vias
            set layer [$decoder getLayer]
            set half [expr {[$layer getWidth] / 2}]
            if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
              set half [expr {[$layer_rule getWidth] / 2}]
            }
            set pext $half
          }
          RECT {
            set index [$decoder getJunctionId]
            set left [expr {$px + [$wire getData $index]}]
            set bottom [expr {$py + [$wire getData [expr {$index + 1}]]}]
            set right [expr {$px + [$wire getData [expr {$index + 2}]]}]
            set top [expr {$py + [$wire getData [expr {$index + 3}]]}]
            set shape 1
            incr patches
          }
        }
        if {$shape && $right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
          incr hits
        }
      }
    } message]
    if {$failed} {
      set fault "[$net getName]: $message"
      break
    }
    if {$hits} {
      incr strays $hits
      lappend stray_nets [$net getName]
    }
  }
  $decoder -delete
  return [list $routed $segments $patches $vias $strays $stray_nets $fault]
}

lassign [trace_wires $block $keepout_x0 0 [$die xMax] $keepout_y1] routed segments patches vias strays stray_nets fault
set traced "$routed routed nets traced, $segments segments, $patches patches and $vias vias"
if {$fault ne ""} {
  result "keep-out wires" 0 "decoding failed on net $fault"
} elseif {$routed && $segments + $vias == 0} {
  result "keep-out wires" 0 "$traced, so no shape was read"
} else {
  result "keep-out wires" [expr {!$strays}] "$traced, $strays in the keep-out [lrange $stray_nets 0 4]"
}

# PINS

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_side {name} {
  lassign [pin_center $name] x y
  set die [[ord::get_db_block] getDieArea]
  if {$y >= [to_um [$die yMax]] - 1.0} {return north}
  if {$y <= [to_um [$die yMin]] + 1.0} {return south}
  if {$x <= [to_um [$die xMin]] + 1.0} {return west}
  if {$x >= [to_um [$die xMax]] - 1.0} {return east}
  return inside
}

set clock_gap_x0 [to_um [[[find_macro [lindex $north_macros 1]] getBBox] xMax]]
set clock_gap_x1 [to_um [[[find_macro [lindex $north_macros 2]] getBBox] xMin]]
set rx_x0 [to_um [[[find_macro [lindex $south_macros end]] getBBox] xMax]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_center $name] x y
  set side [pin_side $name]
  switch -glob $name {
    tx_* {set ok [expr {$side eq "west"}]}
    rx_* {set ok [expr {$side eq "south" && $x > $rx_x0 && $x < [to_um $keepout_x0]}]}
    out_* {set ok [expr {$side eq "east" && $y > [to_um $keepout_y1]}]}
    core_clk - rst_n {set ok [expr {$side eq "north" && $x > $clock_gap_x0 && $x < $clock_gap_x1}]}
    default {set ok [expr {$side eq "north"}]}
  }
  if {!$ok} {
    lappend misplaced "$name $side [format %.1f,%.1f $x $y]"
  }
}
result "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# MACROS

set wrong {}
foreach {paths orient side grid_offset} [list $north_macros MX north $macro_grid_offset_north \
    $south_macros R0 south $macro_grid_offset_south] {
  foreach path $paths {
    set inst [find_macro $path]
    set box [$inst getBBox]
    set top [to_um [$box yMax]]
    set offset [expr {fmod($top - $grid_offset + 1e-6, $macro_grid_pitch)}]
    set half [expr {([$box yMin] + [$box yMax]) / 2 > [$die yMax] / 2 ? "north" : "south"}]
    if {[$inst getOrient] ne $orient || $half ne $side || $offset > 0.01
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$path [$inst getOrient] $half top $top [$inst getPlacementStatus]"
    }
  }
}
result "macro rows" [expr {![llength $wrong]}] \
  "north row MX, south row R0, fixed, tops $macro_grid_offset_north and $macro_grid_offset_south um above\
  a multiple of $macro_grid_pitch um; wrong: $wrong"

# MACRO LEGALITY

# Every macro lies inside the core, clear of the keep-out and of every other macro.
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax] || [overlaps $box $keepout_x0 [$die yMin] [$die xMax] $keepout_y1]} {
    lappend illegal "[$inst getName] outside the core or in the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [$inst getName] < [$other getName]} {
      set other_box [$other getBBox]
      if {[overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
result "macro legality" [expr {[llength $macros] == 7 && ![llength $illegal]}] \
  "[llength $macros] macros; [join $illegal {; }]"

# SUPPLIES

# Every supply pin of every instance, macros and taps included, is on a supply net.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $floating]}] \
  "[llength $floating] supply pins off their net [lrange $floating 0 40]"

# SCAN CHAINS

# The scan input that a net reaches, through repair buffers.
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[is_buffer $inst] && [$iterm isInputSignal] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return NULL
}

# The cell that drives a port, behind port and repair buffers.
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The net that a port drives, followed forward through the buffers that placement puts at ports:
# true where a net is reached from the port through buffers only.
proc driven_from_port {net port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    if {$net eq $port_net} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each chain is traced from its scan_in port through SCD and Q to the AND gate that drives scan_out,
# whose other input comes from test_mode.
set chained 0
set chain_faults {}
foreach {chain domain} $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last NULL
  set domains {}
  while {$net ne "NULL"} {
    set next [next_scan_flop $net]
    if {$next eq "NULL"} {
      break
    }
    incr length
    set last $next
    lappend domains [lindex [clock_source [clock_pin $next]] 0]
    set net [[$next findITerm Q] getNet]
  }
  set chained [expr {$chained + $length}]
  set gate [port_driver "scan_out\[$chain\]"]
  set gate_ok 0
  if {$gate ne "NULL" && $last ne "NULL" && [[$gate getMaster] getName] eq $scan_and_cell
      && [driven_from_port [[$gate findITerm B] getNet] $test_mode_port]} {
    set gate_ok 1
  }
  set domains [lsort -unique $domains]
  if {$length == 0 || !$gate_ok || $domains ne [list $domain]
      || [sync_first_stage $last $sync_patterns]} {
    lappend chain_faults "chain $chain: $length flops, domains $domains, gate $gate_ok"
  }
  puts [format "  chain %d %-9s %5d flops" $chain $domain $length]
}
set flops [llength [scan_flops]]
result "scan chains" [expr {![llength $chain_faults] && $chained == $flops}] \
  "[expr {[llength $scan_chains] / 2}] chains hold $chained of $flops scan flops; [join $chain_faults {; }]"

# VERDICT

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
