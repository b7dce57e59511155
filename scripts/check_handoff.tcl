source flow/$::env(DESIGN)/setup.tcl

set failures 0
set folder $::env(HANDOFF_DIR)
set view $::env(CHECK_VIEW)

proc result {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# A view that is missing or empty ends the session, since nothing after it can be judged.
proc present {item path} {
  if {![file exists $path]} {
    result $item 0 "[file tail $path] missing"
  } elseif {[file size $path] == 0} {
    result $item 0 "[file tail $path] empty"
  } else {
    return
  }
  verdict
}

proc readable {item script} {
  if {[catch {uplevel 1 $script} message]} {
    result $item 0 "unreadable: $message"
    verdict
  }
}

proc verdict {} {
  if {$::failures} {
    puts "check_handoff $::view: $::failures items failed"
    exit 1
  }
  puts "check_handoff $::view: all items passed"
  exit 0
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc contains {outer inner} {
  expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] &&
        [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}
}

# Port timing: the worst setup and hold slack of each interface, one line each.
# The reset's budget counts from an inner register, so the model has none.
proc port_timing {label {interfaces {transmit receive output reset}}} {
  foreach {interface from to} {
    transmit {tx_data[*] tx_valid tx_flag} {}
    receive  {rx_data[*] rx_valid rx_flag} {}
    output   {} {out_data[*] out_valid out_flag}
    reset    {rst_n} {}
  } {
    if {$interface ni $interfaces} continue
    set selection [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        result "$label $interface" 0 "no [expr {$delay eq "max" ? "setup" : "hold"}] path"
        return
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
      lappend slacks [format %.3f [sta::time_sta_ui $worst]]
    }
    puts [format "PORT %-28s %-9s setup %8s ns  hold %8s ns" $label $interface {*}$slacks]
  }
}

switch $view {

  layout {
    # DATABASE AND ABSTRACT
    present database $folder/$design.odb
    present abstract $folder/$design.lef
    readable database { read_db $folder/$design.odb }
    set block [ord::get_db_block]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    result database [expr {[$block getName] eq $design && [llength $macros] == 7}] \
      "block [$block getName], [llength [$block getInsts]] instances, [llength $macros] macros"

    readable abstract { read_lef -library $folder/$design.lef }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      result abstract 0 "no macro $design"
      verdict
    }
    set die [$block getDieArea]
    result abstract [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
      "size [um [$master getWidth]] x [um [$master getHeight]] um"

    set wrong {}
    foreach bterm [$block getBTerms] {
      set mterm [$master findMTerm [$bterm getName]]
      if {$mterm eq "NULL"} {
        lappend wrong "[$bterm getName] missing"
        continue
      }
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
        }
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {"[[$box getTechLayer] getName] [box_text $box]" ni $shapes} {
            lappend wrong "[$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
          }
        }
      }
    }
    result "abstract pins" [expr {![llength $wrong] && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
      "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] ports; [llength $wrong] shapes differ [lrange $wrong 0 2]"

    set supply {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        set mterm [$master findMTerm [$bterm getName]]
        set layers [lsort -unique [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { [$box getTechLayer] getName } }]]
        lappend supply "[$bterm getName] on [join [lsort -unique [join $layers]]]"
      }
    }
    result "abstract supplies" [expr {[llength $supply] == 2 && [string match "* on $supply_layer_top" [lindex $supply 0]] &&
      [string match "* on $supply_layer_top" [lindex $supply 1]]}] [join $supply {, }]

    set covered {}
    foreach inst $macros {
      lappend covered [$inst getName] [$inst getBBox]
    }
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $signal_layer_top} {
        lappend covered keep-out [$obstruction getBBox]
      }
    }
    set open {}
    foreach layer {met1 met2 met3 met4} {
      set boxes [lmap box [$master getObstructions] { if {[[$box getTechLayer] getName] ne $layer} continue; set box }]
      foreach {name area} $covered {
        set found 0
        foreach box $boxes {
          if {[contains $box $area]} {
            set found 1
            break
          }
        }
        if {!$found} {
          lappend open "$name on $layer"
        }
      }
    }
    result "abstract obstructions" [expr {![llength $open]}] \
      "[expr {[llength $covered] / 2}] areas (7 macros and the keep-out) on met1 to met4; [llength $open] open [lrange $open 0 3]"
    set top [lmap box [$master getObstructions] { if {[[$box getTechLayer] getName] ne $supply_layer_top} continue; set box }]
    result "abstract $supply_layer_top" [expr {![llength $top]}] "[llength $top] obstructions over the supply straps"
  }

  def {
    present def $folder/$design.def
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_kit_dir/lef/$master.lef
    }
    readable def { read_def $folder/$design.def }
    set block [ord::get_db_block]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    result def [expr {[$block getName] eq $design && [llength $macros] == 7}] \
      "block [$block getName], [llength [$block getInsts]] instances, [llength $macros] macros, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"
  }

  supply_netlist {
    present "supply netlist" $folder/$design.pg.v
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_kit_dir/lef/$master.lef
    }
    readable "supply netlist" {
      read_verilog $folder/$design.pg.v
      link_design $design
    }
    set block [ord::get_db_block]
    set supplies {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {VDD VSS}} {
        lappend supplies "[$bterm getName] [llength [[$bterm getNet] getITerms]] pins"
      }
    }
    result "supply netlist" [expr {[llength $supplies] == 2}] \
      "[llength [$block getInsts]] instances, supplies: [join $supplies {, }]"
  }

  model {
    # ABSTRACT AND TIMING MODEL OF ONE CORNER
    set corner $::env(CHECK_CORNER)
    set model $folder/${design}_$corner.lib
    present "model $corner" $model
    present abstract $folder/$design.lef
    read_lef $tech_lef
    readable abstract { read_lef $folder/$design.lef }
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    readable "model $corner" { read_liberty $model }

    # The corner's name gives the temperature and supply that the model must state.
    regexp {^\w+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> sign degrees volts hundredths
    set degrees [scan $degrees %d]
    set temperature [expr {$sign eq "n" ? -$degrees : $degrees}]
    set voltage $volts.$hundredths
    set text [read [open $model]]
    regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> stated_temperature
    regexp {nom_voltage\s*:\s*([-\d.]+)} $text -> stated_voltage
    result "model $corner" [expr {[regexp "library \\(${design}_$corner\\)" $text] &&
      $stated_temperature == $temperature && $stated_voltage == $voltage}] \
      "library [lindex [regexp -inline {library \((\S+)\)} $text] 1], $stated_temperature C, $stated_voltage V"

    # A top level with the block's ports as its own, and the hand-off constraints less those that
    # name the block's inner pins or cells.
    set ports {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      set name [get_name $pin]
      set direction [sta::liberty_port_direction $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend ports $bus [list $direction $bit]
      } else {
        dict lappend ports $name [list $direction {}]
      }
    }
    set wrapper $build_dir/logs/check_handoff_top_$corner.v
    set out [open $wrapper w]
    puts $out "module ${design}_top ([join [dict keys $ports] {, }]);"
    dict for {name bits} $ports {
      set range ""
      set bit_numbers [lmap bit $bits { if {[lindex $bit 1] eq ""} continue; lindex $bit 1 }]
      if {[llength $bit_numbers]} {
        set range "\[[tcl::mathfunc::max {*}$bit_numbers]:[tcl::mathfunc::min {*}$bit_numbers]\] "
      }
      puts $out "  [lindex $bits 0 0] $range$name;"
    }
    puts $out "  $design block ([join [lmap name [dict keys $ports] { format {.%s(%s)} $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    readable "model $corner" {
      read_verilog $wrapper
      link_design ${design}_top
    }
    set master [[[ord::get_db_block] findInst block] getMaster]
    result "abstract with model $corner" [expr {[$master getName] eq $design}] \
      "[llength [get_ports *]] ports linked through the abstract"

    set command ""
    set skipped 0
    foreach line [split [read [open $folder/${design}_func.sdc]] \n] {
      append command $line \n
      if {![info complete $command]} continue
      if {[regexp {get_pins|get_lib_cells} $command]} {
        incr skipped
      } else {
        uplevel #0 $command
      }
      set command ""
    }
    puts "NOTE model $corner: func constraints without $skipped commands on inner pins or cells"
    port_timing "model $corner" {transmit receive output}
  }

  netlist {
    # NETLIST, PARASITICS AND CONSTRAINTS OF ONE CORNER AND MODE
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    present netlist $folder/$design.v
    present "spef $corner" $folder/${design}_$corner.spef
    present "sdc $mode" $folder/${design}_$mode.sdc
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_kit_dir/lef/$master.lef
    }
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
      read_liberty $sram_kit_dir/lib/${master}_TT_1p8V_25C.lib
    }
    readable netlist {
      read_verilog $folder/$design.v
      link_design $design
    }
    result netlist 1 "[llength [get_cells *]] instances"

    readable "sdc $mode" { read_sdc $folder/${design}_$mode.sdc }
    result "sdc $mode" [expr {[info commands at_mean_arrival] eq ""}] \
      "read without the sign-off SDC procedures, [llength [all_clocks]] clocks"
    set reference $::env(HANDOFF_TIMER_DIR)/${design}_$mode.timer.sdc
    if {[file exists $reference]} {
      set written $build_dir/logs/check_handoff_${mode}_$corner.sdc
      write_sdc -no_timestamp -digits 6 $written
      set expected [lsort -unique [split [read [open $reference]] \n]]
      set found [lsort -unique [split [read [open $written]] \n]]
      set missing [lmap line $expected { if {$line in $found} continue; set line }]
      set extra [lmap line $found { if {$line in $expected} continue; set line }]
      result "sdc $mode" [expr {![llength $missing] && ![llength $extra]}] \
        "as the timer held the project's constraints: [llength $missing] lines missing, [llength $extra] lines added [lrange [concat $missing $extra] 0 1]"
    } else {
      puts "NOTE sdc $mode: no [file tail $reference] to compare with"
    }

    readable "spef $corner" { read_spef $folder/${design}_$corner.spef }
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      result "spef $corner" 0 "no annotation report: [string trim $text]"
    } else {
      result "spef $corner" 1 "$unannotated drivers unannotated, $partial partially"
    }
    port_timing "netlist $mode $corner"
  }
}
verdict
