source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set lef $::env(HANDOFF_OUT)
write_abstract_lef $lef.raw

# OBSTRUCTIONS

# The abstract covers the macros only with their own obstructions, which leave gaps on met2 to met4,
# and it covers met5 whole, over the supply pins. Every macro and the keep-out get a rectangle of their
# own on met1 to met4, and met5 holds only the supply straps, which are pins.
proc micron_box {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [to_um $value] }
}
proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covered [micron_box [$inst getBBox]]
  }
}
set keepout 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $signal_layer_top} {
    lappend covered [micron_box $box]
    incr keepout
  }
}
if {$keepout != 1} {
  error "expected one keep-out obstruction on $signal_layer_top, found $keepout"
}
set obstruction_layers {met1 met2 met3 met4}

set in [open $lef.raw]
set out [open $lef w]
set section ""
set layer ""
set dropped 0
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$section eq "obs" && $words eq "END"} {
    foreach obstruction_layer $obstruction_layers {
      puts $out "    LAYER $obstruction_layer ;"
      foreach box $covered {
        puts $out "     RECT  [join $box] ;"
      }
    }
    set section ""
    set layer ""
  }
  if {$section eq "obs" && $layer eq $supply_layer_top} {
    incr dropped [expr {[lindex $words 0] eq "RECT"}]
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $lef.raw
puts "abstract: [llength $covered] rectangles added on each of $obstruction_layers, $dropped dropped on $supply_layer_top"
