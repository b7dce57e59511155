# LANE GROUPS

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {__s?df} [[$inst getMaster] getName]]
}

# The flops whose D an input port reaches, or whose Q reaches an output port, through buffers only.
proc port_flops {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        if {[is_flop $inst] && $pin eq "D"} {
          lappend flops $inst
        } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[is_flop $inst] && $pin eq "Q"} {
          lappend flops $inst
        } elseif {[is_buffer $inst]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Moves cells to just inside the die edge opposite a pin, each next one a step further in, for the
# detailed placer to legalize.
proc place_beside_pin {insts port inward spacing} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [um 2.0]
  set step 0
  foreach inst $insts {
    set depth [um [expr {$inward + $step * $spacing}]]
    if {$x <= [$die xMin] + $edge} {
      set location [list [expr {[$die xMin] + $depth}] $y]
    } elseif {$x >= [$die xMax] - $edge} {
      set location [list [expr {[$die xMax] - $depth - [[$inst getMaster] getWidth]}] $y]
    } elseif {$y <= [$die yMin] + $edge} {
      set location [list $x [expr {[$die yMin] + $depth}]]
    } else {
      set location [list $x [expr {[$die yMax] - $depth}]]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr step
  }
  return $step
}

proc place_beside_pins {ports inward spacing} {
  set moved 0
  foreach port $ports {
    incr moved [place_beside_pin [port_flops $port] $port $inward $spacing]
  }
  return $moved
}
