source scripts/measure.tcl
open_corner
set block [ord::get_db_block]

# FORWARDED CLOCK

lassign [port_arrivals $output_clock_port rise] clock_early clock_late
puts [format "  %s arrives %.3f to %.3f ns after the core_clk edge" $output_clock_port $clock_early $clock_late]

# DATA AGAINST CLOCK

# Skew is the data's arrival at its pin less out_fclk's, early against early and late against late.
# A negative skew is data ahead of the clock.
set skews {}
set worst {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match out_* $port] || $port eq $output_clock_port} {
    continue
  }
  lassign [port_arrivals $port {rise fall}] data_early data_late
  foreach skew [list [expr {$data_early - $clock_early}] [expr {$data_late - $clock_late}]] {
    lappend skews $skew
    if {$worst eq {} || abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew $port]
    }
  }
}
if {[llength $skews] != 2 * 26} {                 ;# out_data[23:0], out_valid and out_flag
  error "[expr {[llength $skews] / 2}] output data ports found, not 26"
}

set low [tcl::mathfunc::min {*}$skews]
set high [tcl::mathfunc::max {*}$skews]
set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
result "output skew" [expr {$low >= -$output_skew_limit && $high <= $output_skew_limit}] \
  [format "data minus %s %.3f to %.3f ns (mean %.3f, worst %s) at %s, limit +/-%.1f ns" $output_clock_port \
    $low $high $mean [lindex $worst 1] $::env(MEASURE_CORNER) $output_skew_limit]

verdict check_output_skew
