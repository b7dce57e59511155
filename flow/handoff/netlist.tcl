source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

read_db $::env(HANDOFF_DB)

# Cells without a signal pin (taps and fill) are left out of both netlists, as at sign-off.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(HANDOFF_OUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT).pg.v
