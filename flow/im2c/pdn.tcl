# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# The met5 straps run to the west and east die edges, where the chip's ring feeds them. The keep-out's
# obstructions hold the met4 straps out of it, and only met5 crosses it.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# The met4 straps stand 54.28 um apart for each net. At half that pitch they and their via stacks took
# met4 and met2 tracks where global route overflowed most (met4 2,215, met2 3,652).
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID

# The SRAMs' vccd1 and vssd1 pins are met4 rings, joined to the met5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
