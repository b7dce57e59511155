source flow/$::env(DESIGN)/setup.tcl
source flow/lib/floorplan.tcl

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# EDGE AND LAYER OF EVERY PIN

# A pin's edge is the die edge its shape touches. A supply strap has a pin shape at each end and one
# along its whole length, which is left out.
set rows [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 && [$box xMax] >= $die_x1} {
        continue
      }
      if {[$box xMin] <= 0} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] >= $die_x1} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMin] <= 0} {
        set edge south
        set along [$box xMin]
      } elseif {[$box yMax] >= $die_y1} {
        set edge north
        set along [$box xMin]
      } else {
        error "$name has a $layer shape away from the die edge"
      }
      dict lappend rows [list $edge $layer] [list $along $name]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "$name has no pin shape"
  }
}

# Consecutive bits of one bus are written as a range, in the order they stand along the edge.
proc compress {names} {
  set out {}
  set bus {}
  foreach name [concat $names {{}}] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $bus ne {} && $base eq [lindex $bus 0] &&
        abs($bit - [lindex $bus 2]) == 1 && ([lindex $bus 3] == 0 || $bit - [lindex $bus 2] == [lindex $bus 3])} {
      set bus [list $base [lindex $bus 1] $bit [expr {$bit - [lindex $bus 2]}]]
      continue
    }
    if {$bus ne {}} {
      lassign $bus base first last
      lappend out [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
      set bus {}
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set bus [list $base $bit $bit 0]
    } elseif {$name ne {}} {
      lappend out $name
    }
  }
  return $out
}

# TABLE

set lines {}
foreach edge {north west south east} {
  foreach key [lsort [dict keys $rows [list $edge *]]] {
    set shapes [lsort -integer -index 0 [dict get $rows $key]]
    set names {}
    set counts [dict create]
    foreach shape $shapes {
      if {[lindex $names end] ne [lindex $shape 1]} {
        lappend names [lindex $shape 1]
      }
      dict incr counts [lindex $shape 1]
    }
    set from [format %.1f [to_um [lindex $shapes 0 0]]]
    set to [format %.1f [to_um [lindex $shapes end 0]]]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    if {[lsearch -regexp $names {^(VDD|VSS)$}] >= 0} {
      set text [join [lmap {name count} [lsort -stride 2 -index 0 $counts] {format "%s (%d straps)" $name $count}] ", "]
    } else {
      set text [join [compress $names] ", "]
    }
    lappend lines [list $edge [lindex $key 1] "$axis $from to $to" $text]
  }
}

set widths {4 5 9 4}
foreach line $lines {
  set index 0
  foreach cell $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc row {cells widths} {
  return [string trimright [join [lmap cell $cells width $widths {format %-*s $width $cell}] "  "]]
}
puts $rule
puts [row {Edge Layer {Span (um)} Pins} $widths]
puts $rule
foreach line $lines {
  puts [row $line $widths]
}
puts $rule
