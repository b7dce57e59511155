source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $threads

# ECO 1: MACRO SELECTS ORED WITH SCAN ENABLE

# The release's final database is the start. Every object is found by query, since a rebuild of the
# release does not repeat its database exactly.
set ::clock_tree_built 1
read_timing_views
read_db $::env(ECO1_START)
apply_dont_use
read_sdc $flow_sdc
source $rc_setup
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set timing_dir $build_dir/timing

# HELD NETS

# The nets of every path within 20 ps of the worst setup slack at ss and the worst hold slack at ff,
# in both modes, as the release's timing read gives them (flow/im2c_eco1/timing.tcl). They keep their
# cells and their routes: none may gain a load, and the route check compares their wires afterwards.
set held_names {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set in [open $timing_dir/before_${mode}_$corner.nets]
    foreach name [split [string trim [read $in]] \n] {
      dict set held_names $name 1
    }
    close $in
  }
}
set out [open $build_dir/eco1_held_nets.txt w]
puts $out [join [lsort [dict keys $held_names]] \n]
close $out
puts "eco1: [dict size $held_names] nets on paths within 20 ps of the worst setup or hold slack held"

# SCAN ENABLE HEADROOM

# Slew and capacitance slack of every net of the scan enable tree in shift at ss, read before the
# edit: net, loads, slew, slew slack, capacitance, capacitance slack.
set headroom {}
set in [open $timing_dir/before_shift_slow.scan_enable]
foreach line [split [string trim [read $in]] \n] {
  lassign $line name loads slew slew_slack cap cap_slack
  dict set headroom $name [list $loads $slew_slack $cap_slack]
}
close $in
if {[dict size $headroom] == 0} {
  error "eco1: no scan enable nets in the headroom table"
}

# A net takes one more load where it keeps 0.2 ns of slew slack and 20 fF of capacitance slack for
# the gate's input and its wire.
set min_slew_slack 0.2
set min_cap_slack 0.020
set source_radius [ord::microns_to_dbu 60.0]
set max_drive_um 300
set sources {}
dict for {name entry} $headroom {
  lassign $entry loads slew_slack cap_slack
  if {$cap_slack eq "-" || $slew_slack < $min_slew_slack || $cap_slack < $min_cap_slack
      || [dict exists $held_names $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: scan enable net $name not in the database"
  }
  lappend sources $net
}
puts "eco1: [llength $sources] of [dict size $headroom] scan enable nets with headroom"

# Nets that can take a long new wire: 0.4 ns of slew slack and 0.1 pF of capacitance slack, about
# 500 um of wire on met2 and met3.
set strong_sources {}
foreach net $sources {
  lassign [dict get $headroom [$net getName]] loads slew_slack cap_slack
  if {$slew_slack >= 0.4 && $cap_slack >= 0.1} {
    lappend strong_sources $net
  }
}
puts "eco1: [llength $strong_sources] of them can take a long wire"

# SELECT NETS

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc is_inverter {inst} {
  regexp {^sky130_fd_sc_hd__(inv|clkinv)_} [[$inst getMaster] getName]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

# The scan enable net with headroom that has a pin nearest a point, and the distance.
proc nearest_source {x y {pool sources}} {
  set best NULL
  set best_distance 0
  foreach net [set ::$pool] {
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# The gate goes beside the first cell back from the select pin, through buffers and inverters, that
# has a scan enable net with headroom within reach: among the unit's logic, toward the request flop,
# where the scan enable tree runs. The select pins of the north and south rows lie in the outer
# channels, where the last inverter or buffer of the select stands apart from every scan enable net.
# The gate reads that cell's output net (through its inverted input, or2b, where the net is the
# select's inverse) and drives the select pin, or the buffers that serve the select pin alone, so
# that web0 and every other load keep their nets.
proc select_insertion {pin_iterm} {
  set net [$pin_iterm getNet]
  set inverted 0
  set redrive $pin_iterm
  set dedicated 1
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco1: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    lassign [iterm_xy $driver] x y
    lassign [nearest_source $x $y] source distance
    if {$distance <= $::source_radius} {
      return [list $net $inverted $redrive $driver $source $distance]
    }
    set input [single_input $inst]
    if {$input eq "NULL" || (![is_buffer $inst] && ![is_inverter $inst])} {
      error "eco1: no scan enable net with headroom near the select of [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]"
    }
    if {[llength [$net getITerms]] != 2} {
      set dedicated 0
    }
    if {$dedicated && [is_buffer $inst]} {
      set redrive $input
    }
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
}

# The gate's size follows the length of the select's route that it drives.
proc select_gate_master {length_um inverted} {
  set kind [expr {$inverted ? "or2b" : "or2"}]
  if {$length_um > 200} {
    return sky130_fd_sc_hd__${kind}_4
  } elseif {$length_um > 50} {
    return sky130_fd_sc_hd__${kind}_2
  }
  return sky130_fd_sc_hd__${kind}_1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  error "eco1: [llength $macros] macros found, 7 expected"
}

# EDIT

remove_fillers
grt::have_routes
global_route -start_incremental
set snapshot [eco_snapshot]

file mkdir $report_dir
set report [open $report_dir/eco1_edits.rpt w]
puts $report "select\tgate\tplaced by\tmaster\tinput net\tits driver\tgate drives\tdistance (um)\tscan enable net\tits slew slack (ns)\tits cap slack (pF)\tdistance to it (um)"
set gates {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  foreach pin_name {csb0 csb1} {
    set pin_iterm [$macro findITerm $pin_name]
    lassign [select_insertion $pin_iterm] net inverted sink driver best best_distance
    lassign [iterm_xy $driver] x y
    lassign [iterm_xy $sink] sink_x sink_y
    set length [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]

    # An OR2 of the largest size cannot drive much more than 300 um within the SRAM pins' 0.5 ns
    # slew limit: on the placement estimate, 1,123 um gave 1.26 ns at ss and 443 um 0.53 ns. Where the
    # select's route from the logic is longer, the gate goes beside the select's pin (or the buffer that
    # serves it alone), on the select's net as it arrives there, and scan enable comes over a long
    # wire from a net that can take it.
    set placed_by logic
    if {$length > $max_drive_um} {
      set placed_by pin
      set net [$sink getNet]
      set inverted 0
      set driver [net_driver $net]
      set x $sink_x
      set y $sink_y
      set length 0.0
      lassign [nearest_source $x $y strong_sources] best best_distance
      if {$best eq "NULL"} {
        error "eco1: no scan enable net can take a long wire to [$macro getName]/$pin_name"
      }
    }
    if {[dict exists $held_names [$net getName]]} {
      error "eco1: select net [$net getName] of [$macro getName]/$pin_name is on a held path"
    }

    # The gate: the select's net on A (or on B_N where it is the inverse), scan enable on the other
    # input, and the select pin or its own buffers on X.
    set unit [string map {. _} [string range [$macro getName] 0 [expr {[string last . [$macro getName]] - 1}]]]
    set gate_name eco1_${unit}_$pin_name
    set master_name [select_gate_master $length $inverted]

    # Beside the pin, the gate ends the select's long route from the logic, so it takes the largest
    # size for its input's gate area: on the trial route an or2_1 there put the net over the antenna
    # rule (4,775 against 3,843 on met1).
    if {$placed_by eq "pin"} {
      set master_name sky130_fd_sc_hd__or2_4
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $gate_name]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set select_net [odb::dbNet_create $block ${gate_name}_select]
    $sink disconnect
    $sink connect $select_net
    [$gate findITerm X] connect $select_net
    if {$inverted} {
      [$gate findITerm B_N] connect $net
      [$gate findITerm A] connect $best
    } else {
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $best
    }
    lappend gates $gate

    # Each scan enable net takes one new load at most.
    set sources [lsearch -all -inline -not -exact $sources $best]
    set strong_sources [lsearch -all -inline -not -exact $strong_sources $best]
    lassign [dict get $headroom [$best getName]] loads slew_slack cap_slack
    puts $report [format "%s/%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%.1f" [$macro getName] $pin_name \
      $gate_name $placed_by $master_name [$net getName] [[$driver getInst] getName] [[$sink getInst] getName] $length \
      [$best getName] $slew_slack $cap_slack [ord::dbu_to_microns $best_distance]]
  }
}
close $report
puts [exec cat $report_dir/eco1_edits.rpt]

# LEGALIZATION

# Every start cell is locked, so that only the new gates move, to the nearest free sites.
set locked [eco_lock_unchanged $snapshot]
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
eco_unlock $locked
check_placement -verbose
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts [format "eco1: %s at (%.2f, %.2f)" [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The new select nets on the placement estimate, at both corners, ahead of the route.
estimate_parasitics -placement
foreach gate $gates {
  set select_net [[$gate findITerm X] getNet]
  report_check_types -net [get_nets [$select_net getName]] -max_slew -max_capacitance -no_line_splits
}

# ROUTING

# Only the nets whose pins changed are routed again: each select's input and output nets and each
# chosen scan enable net.
lassign [eco_changed_nets $snapshot] changed_nets changed
dict for {name net} $changed_nets {
  if {[dict exists $held_names $name]} {
    error "eco1: held net $name would be routed again"
  }
}
eco_destroy_wires $changed_nets
set out [open $build_dir/eco1_rerouted_nets.txt w]
puts $out [join [lsort [dict keys $changed_nets]] \n]
close $out
puts "eco1: $changed cells new or moved; [dict size $changed_nets] nets to route again"
global_route -end_incremental

save_stage eco1_placed
