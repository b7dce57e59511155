source flow/im2c/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
set_thread_count $threads

open_stage 3_1_place_gp

# DOMAINS

# Every scan flop is sorted by the clock port that reaches it, and by its active edge.
array set domain_flops {}
foreach inst [scan_flops] {
  set source [clock_source [clock_pin $inst]]
  if {$source eq {}} {
    error "scan: no clock port reaches [$inst getName]"
  }
  lassign $source port inverted
  set edge [expr {[falling_edge $inst $inverted] ? "fall" : "rise"}]
  lappend domain_flops($port,$edge) $inst
}

# CHAINS

# Falling-edge flops come first in a chain, so that no bit passes two flops in one shift cycle.
set chain_report [open $report_dir/scan_chains.rpt w]
set chain_orders {}
set domains [lsort -unique [dict values $scan_chains]]
foreach domain $domains {
  set chains [lsort -integer [dict keys [dict filter $scan_chains value $domain]]]
  foreach edge {fall rise} {
    if {![info exists domain_flops($domain,$edge)]} {
      set domain_flops($domain,$edge) {}
    }
  }
  set all [concat $domain_flops($domain,fall) $domain_flops($domain,rise)]
  set by_x [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $all]
  set per_chain [expr {int(ceil([llength $by_x] / double([llength $chains])))}]
  set index 0
  foreach chain $chains {
    set members [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set falling {}
    set rising {}
    foreach inst $members {
      if {$inst in $domain_flops($domain,fall)} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat [serpentine $falling $scan_column_width] [serpentine $rising $scan_column_width]]

    # A synchronizer's first stage may not end a chain: the last such flop trades places with the
    # nearest earlier flop of the same edge that is not one.
    set last [expr {[llength $order] - 1}]
    if {[sync_first_stage [lindex $order $last] $sync_patterns]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![sync_first_stage [lindex $order $other] $sync_patterns]} {
          set moved [lindex $order $other]
          set order [lreplace $order $other $other [lindex $order $last]]
          set order [lreplace $order $last $last $moved]
          break
        }
      }
    }

    stitch_chain $chain $order $test_mode_port $scan_and_cell
    lappend chain_orders $order
    puts $chain_report [format "chain %d %-9s %5d flops (%d falling edge)  first %s  last %s" $chain $domain \
      [llength $order] [llength $falling] [[lindex $order 0] getName] [[lindex $order end] getName]]
    set chain_file [open $build_dir/scan_chain_$chain.txt w]
    foreach inst $order {
      puts $chain_file [$inst getName]
    }
    close $chain_file
    incr index
  }
}
close $chain_report
puts [exec cat $report_dir/scan_chains.rpt]

# SCAN ENABLE TREE

lassign [buffer_scan_enable $scan_enable_port $chain_orders 32 16 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8] leaves trunks
puts "scan enable: $leaves leaf and $trunks trunk buffers"

# LEGALIZE

# The stitched placement is legalized here, so that CI judges a legal database without repair.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# REPORT AND SAVE

report_stage 3_2_scan
save_stage 3_2_scan
