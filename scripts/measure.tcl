source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/place.tcl

# TARGETS

set core_clock_insertion_limit 4.0
set core_clock_skew_limit 0.8
set lane_insertion_limit 2.0
set lane_skew_limit 0.5
set output_skew_limit 0.6

set failures 0

proc result {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc verdict {script} {
  if {$::failures} {
    puts "$script: $::failures items failed"
    exit 1
  }
  puts "$script: all items passed"
}

# ONE CORNER

# One corner is loaded a session, as at sign-off, because a generated clock's latency mixes corners
# when several are loaded. Parasitics are the sign-off run's, if it extracted this database, or else
# extracted here with the PDK's rules. Placement estimates serve only a self-test on an unrouted database.
proc open_corner {} {
  set corner $::env(MEASURE_CORNER)
  set database $::env(MEASURE_DB)
  switch $corner \
    $::slow_corner {set lib $::slow_lib; set rules max} \
    $::fast_corner {set lib $::fast_lib; set rules min} \
    default {error "MEASURE_CORNER must be $::slow_corner or $::fast_corner, not $corner"}
  read_liberty $lib
  foreach sram_lib $::sram_libs {
    read_liberty $sram_lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::flow_sdc

  # Sign-off's extraction of the database, where sign-off has run on it.
  set spef_dir build/signoff/$::design/parasitics
  if {[info exists ::env(MEASURE_SPEF_DIR)]} {
    set spef_dir $::env(MEASURE_SPEF_DIR)
  }
  set spef $spef_dir/$corner.spef
  if {[info exists ::env(MEASURE_PARASITICS)] && $::env(MEASURE_PARASITICS) eq "placement"} {
    source $::rc_setup
    estimate_parasitics -placement
    set source "placement estimate"
  } elseif {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set source $spef
  } else {
    set rule_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    file mkdir $::report_dir
    set spef $::report_dir/measure_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rule_file
    write_spef $spef
    read_spef $spef
    set source "extracted with [file tail $rule_file]"
  }
  puts "corner $corner, [file tail $database], parasitics: $source"
  if {[info exists ::env(MEASURE_EDIT)]} {
    puts "edit: $::env(MEASURE_EDIT)"
    source $::env(MEASURE_EDIT)
  }
}

# ARRIVALS

# Latency of a clock pin's active edge: its late arrival less the time of that edge at the source.
proc clock_latency {iterm falling} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set edge [expr {$falling ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  set clock [lindex [get_property $pin clocks] 0]
  if {$arrival eq "" || $clock eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
}

# Arrivals at a port, early and late, over the given edges.
proc port_arrivals {port edges} {
  set pin [sta::get_port_pin [get_ports $port]]
  set early {}
  set late {}
  foreach edge $edges {
    lappend early [get_property $pin arrival_min_$edge]
    lappend late [get_property $pin arrival_max_$edge]
  }
  if {"" in $early || "" in $late} {
    error "no arrival at port $port"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
