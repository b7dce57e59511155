source scripts/measure.tcl

# SESSION

# One corner a session, on sign-off's constraints, extraction and analysis, so that every slack is the
# one sign-off reports. A missing or stale extraction stops the script, with no fallback.
set corner $::env(MEASURE_CORNER)
set database $::env(MEASURE_DB)
set spef $::env(LANE_PARASITICS)/$corner.spef
set constraints constraints/im2c_func.sdc
switch $corner \
  $slow_corner {set lib $slow_lib} \
  $fast_corner {set lib $fast_lib} \
  default {error "MEASURE_CORNER must be $slow_corner or $fast_corner, not $corner"}
foreach path [list $database $spef $constraints] {
  if {![file exists $path]} {
    error "$path not found"
  }
}
if {[file mtime $spef] < [file mtime $database]} {
  error "$spef is older than $database: sign-off has not extracted this database"
}

read_liberty $lib
foreach master $sram_masters {
  read_liberty $sram_kit_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

set out [open $::env(LANE_TIMING_OUT) w]

proc figure {name value} {
  puts $::out "$name\t$value"
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

figure corner $corner
figure database [file normalize $database]
figure parasitics [file normalize $spef]
figure constraints $constraints
figure limit.lane_insertion $lane_insertion_limit
figure limit.lane_skew $lane_skew_limit
figure limit.output_skew $output_skew_limit

# SRAMS ON REPORTED PATHS

# A figure whose path, clock or data, passes an SRAM rests on its typical-only view and is an estimate.
set paths_checked 0
set sram_paths {}

proc note_path {label pins} {
  incr ::paths_checked
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend ::sram_paths $label
      return
    }
  }
}

proc note_end {label end} {
  set pins [[$end path] pins]
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL"} {
    lappend pins {*}[$clock_path pins]
  }
  note_path $label $pins
}

proc lane_ends {ports delay} {
  return [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# INPUT LANES

# A path needs the window the constraints give less its slack. The given side is read back from the
# path, modulo the period, and must be the constraints' 1.8 ns: anything else means that the binding
# check is not setup from the opposite edge or hold at the same edge, and the sheet would be wrong.
foreach {lane clock_port ports} {
  tx tx_fclk {tx_data[*] tx_valid tx_flag}
  rx rx_fclk {rx_data[*] rx_valid rx_flag}
} {
  set period [expr {[get_property [get_clocks $clock_port] period] * 1e-9}]

  foreach {check delay} {setup max hold min} {
    set worst [dict create]
    foreach end [lane_ends $ports $delay] {
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set edge_time [[$end target_clk_edge] time]
      set start [[$end path] start_path]
      set port [get_full_name [$start pin]]
      set flop [get_full_name [[$end pin] instance]]
      if {$check eq "setup"} {
        set given [expr {fmod($edge_time - [$start arrival] + 2 * $period, $period)}]
      } else {
        set given [expr {fmod([$start arrival] - $edge_time + 2 * $period, $period)}]
      }
      if {abs([ns $given] - 1.8) > 0.001} {
        error "$lane $check at the $edge edge, $port to $flop: the constraints give [ns $given] ns, not 1.8 ns"
      }
      note_end "$lane $check $port" $end
      dict incr worst $edge.paths
      set slack [$end slack]
      if {![dict exists $worst $edge.slack] || $slack < [dict get $worst $edge.slack]} {
        dict set worst $edge.slack $slack
        dict set worst $edge.port $port
        dict set worst $edge.flop $flop
        dict set worst $edge.given $given
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $worst $edge.slack]} {
        error "$lane: no $check path captured at the $edge edge of $clock_port"
      }
      figure $lane.$edge.${check}_slack [ns [dict get $worst $edge.slack]]
      figure $lane.$edge.${check}_given [ns [dict get $worst $edge.given]]
      figure $lane.$edge.${check}_port [dict get $worst $edge.port]
      figure $lane.$edge.${check}_flop [dict get $worst $edge.flop]
      figure $lane.$edge.${check}_paths [dict get $worst $edge.paths]
    }
  }

  # FORWARDED CLOCK AT THE CAPTURE FLOPS

  set flops {}
  foreach port [get_ports $ports] {
    lappend flops {*}[port_flops [get_full_name $port]]
  }
  set flops [lsort -unique $flops]
  set latencies [dict create rise {} fall {}]
  foreach flop $flops {
    set iterm [clock_pin $flop]
    set source [clock_source $iterm]
    if {[lindex $source 0] ne $clock_port} {
      error "[$flop getName] is clocked from '[lindex $source 0]', not $clock_port"
    }
    set edge [expr {[falling_edge $flop [lindex $source 1]] ? "fall" : "rise"}]
    dict lappend latencies $edge [clock_latency $iterm [expr {$edge eq "fall"}]]
  }
  set all {}
  foreach edge {rise fall} {
    set values [dict get $latencies $edge]
    if {[llength $values] == 0} {
      error "$lane: no capture flop on the $edge edge of $clock_port"
    }
    figure $lane.$edge.flops [llength $values]
    figure $lane.$edge.insertion_min [format %.4f [tcl::mathfunc::min {*}$values]]
    figure $lane.$edge.insertion_max [format %.4f [tcl::mathfunc::max {*}$values]]
    lappend all {*}$values
  }
  figure $lane.skew [format %.4f [spread $all]]
}

# OUTPUT LANE

set output_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {[string match out_* $port] && $port ne $output_clock_port} {
    lappend output_ports $port
  }
}
if {[llength $output_ports] != 26} {                 ;# out_data[23:0], out_valid and out_flag
  error "[llength $output_ports] output data ports found, not 26"
}

lassign [port_arrivals $output_clock_port rise] clock_early clock_late
figure out_fclk.early [format %.4f $clock_early]
figure out_fclk.late [format %.4f $clock_late]

set launch {}
foreach port $output_ports {
  foreach flop [port_flops $port] {
    set iterm [clock_pin $flop]
    set source [clock_source $iterm]
    if {[lindex $source 0] ne "core_clk"} {
      error "[$flop getName] launches $port from '[lindex $source 0]', not core_clk"
    }
    lappend launch [clock_latency $iterm [falling_edge $flop [lindex $source 1]]]
  }
}
if {[llength $launch] < [llength $output_ports]} {
  error "[llength $launch] launch flops found for [llength $output_ports] output ports"
}
figure out.launch_clock_min [format %.4f [tcl::mathfunc::min {*}$launch]]
figure out.launch_clock_max [format %.4f [tcl::mathfunc::max {*}$launch]]

# Skew is the data's arrival at its pin less out_fclk's, early against early and late against late,
# as in scripts/check_output_skew.tcl.
foreach port $output_ports {
  lassign [port_arrivals $port {rise fall}] data_early data_late
  figure out.$port.skew_early [format %.4f [expr {$data_early - $clock_early}]]
  figure out.$port.skew_late [format %.4f [expr {$data_late - $clock_late}]]
}

foreach {check delay} {setup max hold min} {
  set found 0
  foreach end [find_timing_paths -to [get_ports $output_ports] -path_delay $delay -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port [get_full_name [$end pin]]
    figure out.$port.${check}_slack [ns [$end slack]]
    note_end "output $check $port" $end
    incr found
  }
  if {$found != [llength $output_ports]} {
    error "output $check: $found paths for [llength $output_ports] ports"
  }
}

# The forwarded clock's own cells, from its pin back to core_clk
set clock_pins {}
foreach inst [output_clock_cells $output_clock_port] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
note_path $output_clock_port $clock_pins

figure sram.paths_checked $paths_checked
figure sram.paths [llength $sram_paths]
figure sram.list [expr {[llength $sram_paths] ? [join $sram_paths ", "] : "none"}]

close $out
puts "lane timing at $corner: $paths_checked paths, [llength $sram_paths] through an SRAM, $::env(LANE_TIMING_OUT)"
