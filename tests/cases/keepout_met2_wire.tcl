# A met2 segment of a routed signal net, from the middle of the keep-out across its upper edge
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [regexp {^\w+$} [$net getName]]} {
    break
  }
}
set die [$block getDieArea]
set x [um [expr {round([to_um [$die xMax]] * (1.0 - $keepout_width_fraction / 2))}]]
set y_top [um [expr {[to_um [$die yMax]] * $keepout_height_fraction}]]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x [expr {$y_top / 2}]
$encoder addPoint $x [expr {$y_top + [um 10]}]
$encoder end
puts "keep-out edit: met2 from ([to_um $x], [to_um [expr {$y_top / 2}]]) to\
  ([to_um $x], [to_um [expr {$y_top + [um 10]}]]) um on net [$net getName]"
