source scripts/measure.tcl
open_corner
set block [ord::get_db_block]

# CAPTURE FLOPS

# A lane's capture flops are those whose D its data, valid and flag pins reach through buffers.
foreach {clock_port pattern} {tx_fclk tx_* rx_fclk rx_*} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getName] ne $clock_port} {
      lappend flops {*}[port_flops [$bterm getName]]
    }
  }
  set flops [lsort -unique $flops]
  if {[llength $flops] < 3} {
    error "$clock_port: [llength $flops] capture flops found"
  }

  set latencies {}
  set latest {}
  foreach flop $flops {
    set iterm [clock_pin $flop]
    set source [clock_source $iterm]
    if {[lindex $source 0] ne $clock_port} {
      error "[$flop getName] is clocked from [lindex $source 0], not $clock_port"
    }
    set latency [clock_latency $iterm [falling_edge $flop [lindex $source 1]]]
    lappend latencies $latency
    if {$latest eq {} || $latency > [lindex $latest 0]} {
      set latest [list $latency [$flop getName]]
    }
  }

  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [spread $latencies]
  result "$clock_port insertion" [expr {$insertion <= $lane_insertion_limit}] \
    [format "%.3f ns at %s (%s), limit %.1f ns" $insertion $::env(MEASURE_CORNER) [lindex $latest 1] $lane_insertion_limit]
  result "$clock_port capture skew" [expr {$skew <= $lane_skew_limit}] \
    [format "%.3f ns over %d capture flops at %s, limit %.1f ns" $skew [llength $flops] $::env(MEASURE_CORNER) $lane_skew_limit]
}

verdict check_lane_clocks
