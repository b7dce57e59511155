# VIEWS

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
}

# Slow and fast corners, each with its own cell view and the typical SRAM view.
proc read_timing_views {} {
  define_corners slow fast
  read_liberty -corner slow $::slow_lib
  read_liberty -corner fast $::fast_lib
  foreach lib $::sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc apply_dont_use {} {
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# OUTPUT CLOCK

# The cells between core_clk and the forwarded clock port, walked back from the port.
proc output_clock_cells {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# Nets from the output lane's launch flops to its pins, through buffers. They are matched to
# out_fclk by construction, so timing repair leaves them alone.
proc output_lane_nets {clock_port} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match out_* [$bterm getName]] && [$bterm getName] ne $clock_port} {
      set net [$bterm getNet]
      while {$net ne "NULL"} {
        lappend nets $net
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $nets
}

# ROUTES

# Signal nets with a pin whose shape overlaps none of the net's global-route guides: such a net
# cannot be routed again from its guides (GRT-0304).
proc nets_outside_guides {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {![llength $boxes]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      foreach box $boxes {
        if {[$pin xMax] >= [$box xMin] && [$pin xMin] <= [$box xMax]
            && [$pin yMax] >= [$box yMin] && [$pin yMin] <= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# STAGES

proc open_stage {stage} {
  read_timing_views
  read_db $::build_dir/$stage.odb
  apply_dont_use
  read_sdc $::flow_sdc
  source $::rc_setup
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top \
    -clock $::clock_layer_bottom-$::signal_layer_top
}

# Cells added by the stage (scan gates, buffers, tree cells) join the supply nets before the save.
# global_connect passes over dont-touch cells, so their flag is lifted around it.
proc save_stage {stage} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  write_db $::build_dir/$stage.odb
}

# NET NAMES

# The clock and reset trees name each buffer's output net after the buffer. A SPEF then maps one name
# to both, and OpenSTA reads a node "name:n" of such a net as a pin of the cell: in run 25 the
# detailed-route extraction, which the ECO round times on, left 770 drivers partly unannotated, the
# clock trees among them (core_clk reached the flops at 2.8 ns in the ECO's view and at 4.0 ns in
# sign-off's), and the round met setup in its own view where sign-off found -0.195 ns. A Verilog
# netlist cannot hold a cell and a net of one name either. Every net that shares an instance's name
# takes the suffix _net.
proc rename_nets_apart_from_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  return $renamed
}

# PARASITICS

# One SPEF for each corner from the kit's extraction rules (max with the slow corner, min with the
# fast), read back for the corner's timing. Extraction drops the router's patches, so a stage saves
# its database first.
proc extract_corners {prefix} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $prefix\_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix\_$corner.spef
  }
}

# Cells whose outline lies within a distance (um) of a cell's outline, the cell included.
proc cells_near {inst distance} {
  set margin [ord::microns_to_dbu $distance]
  set box [$inst getBBox]
  set cells {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin
        && [$other_box yMax] >= [$box yMin] - $margin && [$other_box yMin] <= [$box yMax] + $margin} {
      lappend cells $other
    }
  }
  return $cells
}

# ANTENNAS

# Diodes beside each pin of an antenna report, as many as its worst layer needs. The side-area limit
# on met1 to met4 follows the diffusion on the wire's piece: 400 with none, 2,609 from 0.0225 um2
# and 400 more a square micron (ANTENNADIFFSIDEAREARATIO), so one diode_2 allows 2,774 and each
# further one 174. Pins that need more than the limit (ten by default) are left: their wires need a
# buffer. repair_antennas gives such pins eleven each to no effect, and in one round without jumpers
# put 14,753 diodes on 3,888 pins. Clock pins are left unless asked for, since the trees are balanced
# with their loads; a diode_2 adds about 1 fF at ss. The diodes are placed beside their pins and want
# a detailed_placement. Given a list of pins (only), the other pins of the report are left; margin
# multiplies each pin's ratio before its count is taken.
proc insert_antenna_diodes {report_file prefix {diode_limit 10} {clock_diodes 0} {only all} {margin 1.0}} {
  set diode_area 0.4347
  set needed [dict create]
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    regexp {^\s*Pin:\s+(\S+)} $line -> pin
    regexp {Partial area ratio:\s+(\S+)} $line -> ratio
    if {![regexp {Required ratio:\s+(\S+).*VIOLATED} $line -> required]} {
      continue
    }
    if {$only ne "all" && $pin ni $only} {
      continue
    }
    set scaled [expr {$ratio * $margin}]
    if {$required <= 400} {
      set count [expr {int(ceil((($scaled - 2609) / 400.0 + 0.0225) / $diode_area))}]
    } else {
      set count [expr {int(ceil(($scaled - $required) / 400.0 / $diode_area))}]
    }
    if {[dict exists $needed $pin]} {
      set count [expr {max($count, [dict get $needed $pin])}]
    }
    dict set needed $pin [expr {max($count, 1)}]
  }
  close $report

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes 0
  set pins_left 0
  set clock_pins 0
  set nets {}
  dict for {pin count} $needed {
    if {$count > $diode_limit} {
      incr pins_left
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {!$clock_diodes && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_pins
      continue
    }
    set box [$iterm getBBox]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set diode [odb::dbInst_create $block $master $prefix[incr diodes]]
      if {[[$inst getMaster] isBlock]} {
        $diode setLocation [$box xCenter] [$box yCenter]
      } else {
        $diode setOrient [$inst getOrient]
        $diode setLocation [expr {$x - [$master getWidth]}] $y
      }
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
    }
    lappend nets [$iterm getNet]
  }
  set pins [expr {[dict size $needed] - $pins_left - $clock_pins}]
  puts "antenna diodes $diodes on $pins pins, $pins_left pins over $diode_limit, $clock_pins clock pins left"
  return [dict create diodes $diodes pins $pins pins_left $pins_left clock_pins $clock_pins \
    nets [sort_by_name $nets]]
}

# PICTURES

# The global router's congestion map over the placement, supply grid hidden, from the routes in this
# session. The viewer runs offscreen, started by gui::show; a stage run without QT_QPA_PLATFORM set
# (as CI's short flow) says so and draws nothing.
proc save_congestion_image {path} {
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    puts "picture: QT_QPA_PLATFORM is not set, $path not drawn"
    return
  }
  set ::congestion_image $path
  gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width 1600 $::congestion_image
  } false
}

# REPORTS

# Worst and total slack at each corner, design area, and the worst path of each corner, into one report.
proc report_stage {stage} {
  file mkdir $::report_dir
  set out [open $::report_dir/$stage.rpt w]
  puts $out "stage $stage"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      incr taps
    } elseif {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  puts $out [format "cells %d  taps %d  design area %.0f um2" $cells $taps [expr {[rsz::design_area] * 1e12}]]
  close $out
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format end >> $::report_dir/$stage.rpt
  report_checks -scenes slow -path_delay max -fields {slew cap fanout} >> $::report_dir/$stage.rpt
  report_checks -scenes fast -path_delay min >> $::report_dir/$stage.rpt
  puts [exec head -4 $::report_dir/$stage.rpt]
}

# ORDER

# Database objects (cells, pins, nets) without repeats, in the order of their names. A list sorted as
# strings would follow the objects' handles, which are memory addresses, so that two builds from the
# same inputs could order a group differently and place it differently.
proc sort_by_name {objects} {
  set by_name {}
  foreach object $objects {
    dict set by_name [$object getName] $object
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}
