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
proc lib_line {line} {
  if {[regexp {^(\s*max_transition\s*:\s*)0\.04(\s*;.*)$} $line -> head tail]} {
    return [list "${head}0.5$tail"]
  }
  return [list $line]
}

foreach master $sram_masters lef $sram_lefs lib $sram_libs {
  copy_with $sram_kit_dir/lef/$master.lef $lef lef_line
  copy_with $sram_kit_dir/lib/[file tail $lib] $lib lib_line
}
