set flop [lindex [port_flops out_valid] 0]
set leaf [[clock_pin $flop] getNet]
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [[$iterm getInst] getName]
  }
}

# Leaf buffer at 3.0 ns
set_assigned_delay -cell -from [get_pins $buffer/A] -to [get_pins $buffer/X] 3.0
