source scripts/measure.tcl
open_corner
set block [ord::get_db_block]

# SINKS

# Every flop, clock gate and SRAM clock pin that core_clk reaches, each at its active edge.
set latencies {}
set sram_pins {}
set worst {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class sram
    set pins {clk0 clk1}
  } elseif {[regexp {__s?dlclkp} [$master getName]]} {
    set class gate
    set pins CLK
  } elseif {[is_flop $inst]} {
    set class flop
    set pins [[[clock_pin $inst] getMTerm] getName]
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set source [clock_source $iterm]
    if {[lindex $source 0] ne "core_clk"} {
      continue
    }
    set falling [expr {$class eq "flop" && [falling_edge $inst [lindex $source 1]]}]
    set latency [clock_latency $iterm $falling]
    dict lappend latencies $class $latency
    if {$class eq "sram"} {
      lappend sram_pins [list [$inst getName]/$pin $latency]
    }
    if {![dict exists $worst $class] || $latency > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $latency [$inst getName]/$pin]
    }
  }
}

foreach class {flop gate sram} {
  if {![dict exists $latencies $class]} {
    error "core_clk reaches no $class"
  }
  set values [dict get $latencies $class]
  puts [format "  %-5s %5d sinks  latency %.3f to %.3f ns  latest %s" $class [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex [dict get $worst $class] 1]]
}

# SRAM CLOCK PINS

foreach entry [lsort -index 0 $sram_pins] {
  puts [format "  sram pin %-40s %.3f ns" {*}$entry]
}

# INSERTION AND SKEW

# A gate's clock pin leads its own flops by the gate and the branch below it, so gates count toward
# insertion and not toward skew.
set registers [concat [dict get $latencies flop] [dict get $latencies sram]]
set insertion [tcl::mathfunc::max {*}$registers {*}[dict get $latencies gate]]
set skew [spread $registers]
result "core_clk insertion" [expr {$insertion <= $core_clock_insertion_limit}] \
  [format "%.3f ns at %s, limit %.1f ns" $insertion $::env(MEASURE_CORNER) $core_clock_insertion_limit]
result "core_clk skew" [expr {$skew <= $core_clock_skew_limit}] \
  [format "%.3f ns over %d flops and SRAM clock pins at %s, limit %.1f ns" $skew [llength $registers] \
    $::env(MEASURE_CORNER) $core_clock_skew_limit]

verdict check_core_clock
