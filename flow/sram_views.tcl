source flow/$::env(DESIGN)/setup.tcl
file mkdir $view_dir

proc copy_with {from to line_proc} {
  set in [open $from r]
  set out [open $to w]
  while {[gets $in line] >= 0} {
    foreach written [$line_proc $line] {
      puts $out $written
    }
  }
  close $in
  close $out
}

# Every input pin gets a gate area, so that antenna repair protects the nets into the macro.
proc lef_line {line} {
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    return [list $line "      ANTENNAGATEAREA 0.06 ;"]
  }
  return [list $line]
}

# The 0.04 ns transition limit on address and mask pins, which no cell meets and which stops
# repair_design at the slow corner, becomes 0.5 ns, the edge of the view's own default limit. The
# constraints allow 1.0 ns elsewhere.
#
# The data, chip-select and write-enable inputs get the same 0.5 ns, and the read data outputs 90% of
# their load limit, in this run-time view only: repair estimates the nets from Steiner trees, which
# miss the detour round the macro to pins on its outer edge, and sign-off found din0 pins at up to
# 1.15 ns against 1.0 ns (0.81 ns at the driving buf_4) and dout1[2] at 27.9 fF against 27.6 fF on
# trial 12's routes. The clock pins keep the constraints' limit.
set ::sram_group ""
proc lib_line {line} {
  if {[regexp {^\s*(?:bus|pin)\(\s*([A-Za-z_]+)} $line -> group]} {
    set ::sram_group $group
  }
  if {[regexp {^(\s*max_transition\s*:\s*)0\.04(\s*;.*)$} $line -> head tail]} {
    return [list "${head}0.5$tail"]
  }
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && ![string match clk* $::sram_group]
      && ![string match addr* $::sram_group] && ![string match wmask* $::sram_group]} {
    return [list $line "${indent}max_transition : 0.5 ;"]
  }
  if {[regexp {^(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
    return [list "${head}[format %.6f [expr {0.9 * $value}]]$tail"]
  }
  return [list $line]
}

foreach master $sram_masters lef $sram_lefs lib $sram_libs {
  copy_with $sram_kit_dir/lef/$master.lef $lef lef_line
  copy_with $sram_kit_dir/lib/[file tail $lib] $lib lib_line
}
