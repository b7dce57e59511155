source scripts/measure.tcl
open_corner
set block [ord::get_db_block]
set corner $::env(MEASURE_CORNER)
set delay [expr {$corner eq $slow_corner ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
file mkdir $report_dir

# Endpoint and slack of each path in an end-format report.
proc end_slacks {file} {
  set rows {}
  set group ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> _ _ group]} {
      continue
    }
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint _ _ slack]} {
      lappend rows [list $group $endpoint $slack]
    } elseif {[regexp {^(\S+) \((input|output)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint _ _ _ slack]} {
      lappend rows [list $group $endpoint $slack]
    }
  }
  close $channel
  return $rows
}

# WORST PATH OF EACH GROUP

set file $report_dir/trial_groups_$corner.rpt
report_checks -path_delay $delay -group_path_count 1 -format end > $file
set rows [end_slacks $file]
if {![llength $rows]} {
  error "no path group in $file"
}
foreach row $rows {
  puts [format "group %-4s %-5s %-14s %8.3f ns  %s" $check $corner [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}

# SRAM READ PATHS

# The worst path from each macro's read data pins, a half period from the falling edge.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [get_pins -quiet [$inst getName]/dout*]
  if {![llength $pins]} {
    error "[$inst getName] has no read data pins"
  }
  set file $report_dir/trial_read_$corner.rpt
  report_checks -path_delay $delay -through $pins -format end > $file
  set read [end_slacks $file]
  if {![llength $read]} {
    error "no read path from [$inst getName]"
  }
  puts [format "read  %-4s %-5s %-40s %8.3f ns  %s" $check $corner [$inst getName] [lindex $read 0 2] [lindex $read 0 1]]
}
