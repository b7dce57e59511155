source flow/im2c/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# TIMING READ OF ONE MODE AT ONE CORNER

# Read before and after the edit, on the release's and on the ECO's database, each with its own
# extraction. One corner a session, since with two loaded the forwarded clock's latency mixes them.
# The derates are the specification's: 5% on every cell and net, and 10% on the SRAMs, whose only
# timing view is typical.
set db $::env(ECO1_TIMING_DB)
set spef $::env(ECO1_TIMING_SPEF)
set corner $::env(ECO1_CORNER)
set mode $::env(ECO1_MODE)
set out_prefix $::env(ECO1_TIMING_OUT)

read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $db
read_sdc constraints/im2c_$mode.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $sram_masters {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# WORST PATHS

# Setup at the slow corner, hold at the fast one: the five worst endpoints, and the nets of every path
# within 20 ps of the worst.
set min_max [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
set out [open $out_prefix.paths w]
puts $out "$mode $corner $check worst [format %.4f $worst]"
set ends [find_timing_paths -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path $ends {
  puts $out [format "%s %.4f %s" $check [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $out

set near [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$worst + 0.020}]]
set nets {}
foreach path $near {
  foreach pin [[$path path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set nets [get_full_name $net] 1
    }
  }
}
set out [open $out_prefix.nets w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out
puts "eco1 timing: $mode $corner $check worst $worst, [llength $near] endpoints within 20 ps, [dict size $nets] nets"

# SELECT PATHS

# The worst path to each macro select pin.
set out [open $out_prefix.selects w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {csb0 csb1} {
    set pin [get_pins [$inst getName]/$pin_name]
    set paths [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "[$inst getName]/$pin_name $check unconstrained -"
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s/%s %s %.4f %s" [$inst getName] $pin_name $check \
      [sta::time_sta_ui [$path slack]] [get_full_name [lindex [[$path path] pins] end]]]
  }
}
close $out

# SCAN ENABLE NETS

# Every net of the scan enable tree, from the port through buffers, with its slew and capacitance
# slack: the headroom for one more load. Only shift times the tree, since func holds scan_en at 0.
if {$mode ne "shift"} {
  exit
}
set nets [list [get_nets [[[$block findBTerm $scan_enable_port] getNet] getName]]]
set tree {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match *buf* [get_property [get_lib_cells -of_objects $cell] name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
}
set out [open $out_prefix.scan_enable w]
foreach net $tree {
  sta::redirect_string_begin
  report_check_types -net $net -max_capacitance -max_slew -no_line_splits
  set text [sta::redirect_string_end]
  # The port's own net has no capacitance limit of a cell, and is never a source.
  if {![regexp {max slew[^-]*-+\n\S+\s+(\S+)\s+(\S+)\s+(\S+)} $text -> slew_limit slew slew_slack]} {
    error "eco1 timing: no slew check read for [get_full_name $net]"
  }
  if {![regexp {max capacitance[^-]*-+\n\S+\s+(\S+)\s+(\S+)\s+(\S+)} $text -> cap_limit cap cap_slack]} {
    if {[get_full_name $net] ne $scan_enable_port} {
      error "eco1 timing: no capacitance check read for [get_full_name $net]"
    }
    set cap -
    set cap_slack -
  }
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts $out [format "%s %d %s %s %s %s" [get_full_name $net] $loads $slew $slew_slack $cap $cap_slack]
}
close $out
puts "eco1 timing: [llength $tree] scan enable nets"
