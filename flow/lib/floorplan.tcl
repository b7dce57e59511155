# GRID

proc snap_down {value pitch {offset 0.0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

proc snap_up {value pitch {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# MACROS

# SRAM instances by master and by name: the macro cell under each wrapper path.
proc find_macro {path} {
  set inst [[ord::get_db_block] findInst $path.$::macro_cell]
  if {$inst eq "NULL"} {
    error "no macro at $path.$::macro_cell"
  }
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::sram_masters} {
    error "$path.$::macro_cell is not an SRAM macro"
  }
  return $inst
}

# Places a row of macros west to east from x, their bottom or top edge on y, and fixes them. Each top
# edge is snapped to the given offset above a multiple of the macro grid pitch.
proc place_macro_row {paths x y edge orient grid_offset} {
  set placed {}
  foreach path $paths {
    set inst [find_macro $path]
    set master [$inst getMaster]
    set width [to_um [$master getWidth]]
    set height [to_um [$master getHeight]]
    if {$edge eq "top"} {
      set top [snap_down $y $::macro_grid_pitch $grid_offset]
    } else {
      set top [snap_up [expr {$y + $height}] $::macro_grid_pitch $grid_offset]
    }
    set origin_x [snap_up $x $::site_width]
    $inst setOrient $orient
    $inst setLocation [um $origin_x] [um [expr {$top - $height}]]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set x [expr {$origin_x + $width + $::macro_gap}]
  }
  return $placed
}

# BLOCKAGES

proc add_soft_blockage {x0 y0 x1 y1} {
  if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

# PINS

# Places pins in the given order along one edge, centred on a point of that edge, a pitch apart.
proc place_pin_row {pins edge center pitch} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [to_um [$die xMin]]
  set y0 [to_um [$die yMin]]
  set x1 [to_um [$die xMax]]
  set y1 [to_um [$die yMax]]
  set start [expr {$center - $pitch * ([llength $pins] - 1) / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      north {set layer $::pin_layer_vertical; set location [list $along $y1]}
      south {set layer $::pin_layer_vertical; set location [list $along $y0]}
      west {set layer $::pin_layer_horizontal; set location [list $x0 $along]}
      east {set layer $::pin_layer_horizontal; set location [list $x1 $along]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.3 1.2} -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
