source flow/$::env(DESIGN)/setup.tcl
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($units) + 1.0}]
set east [expr {[$die xMax] / double($units) - 1.0}]

# Both ends of every met5 strap that reaches the west and east die edges, where the chip's ring feeds
# the block, printed as the [power] sources of the sign-off configuration.
foreach net_name {VDD VSS} {
  set heights {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer_top} {
        continue
      }
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
    }
  }
  set points {}
  foreach y [lsort -real $heights] {
    lappend points [format {["%s", %.2f, %.2f], ["%s", %.2f, %.2f]} $supply_layer_top $west $y $supply_layer_top $east $y]
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
