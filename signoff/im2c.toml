include = "signoff/im2c.limits.toml"
design = "$design_json"

[vars]
design_json = "design.json"

[files]
synth = "build/im2c/1_synth.v"
odb = "build/im2c/6_final.odb"
gds = "build/im2c/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/im2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2c_shift.sdc"]

# MACROS

# The LEF copies add a gate area to every input pin, so that antenna repair protects the nets into them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/im2c/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/im2c/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "The SRAM view limits these pins to a 0.04 ns transition, which no kit cell can drive. They are held to the 0.5 ns of the constraints."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in before placement and the eight chains are stitched after it."

# POWER

# Both ends of every met5 strap, where the chip's ring feeds the block at the west and east edges.
[power]
sources.VDD = [
  ["met5", 1.00, 51.68], ["met5", 2669.30, 51.68],
  ["met5", 1.00, 106.08], ["met5", 2669.30, 106.08],
  ["met5", 1.00, 160.48], ["met5", 2669.30, 160.48],
  ["met5", 1.00, 214.88], ["met5", 2669.30, 214.88],
  ["met5", 1.00, 269.28], ["met5", 2669.30, 269.28],
  ["met5", 1.00, 323.68], ["met5", 2669.30, 323.68],
  ["met5", 1.00, 378.08], ["met5", 2669.30, 378.08],
  ["met5", 1.00, 432.48], ["met5", 2669.30, 432.48],
  ["met5", 1.00, 486.88], ["met5", 2669.30, 486.88],
  ["met5", 1.00, 541.28], ["met5", 2669.30, 541.28],
  ["met5", 1.00, 595.68], ["met5", 2669.30, 595.68],
  ["met5", 1.00, 650.08], ["met5", 2669.30, 650.08],
  ["met5", 1.00, 704.48], ["met5", 2669.30, 704.48],
  ["met5", 1.00, 758.88], ["met5", 2669.30, 758.88],
  ["met5", 1.00, 813.28], ["met5", 2669.30, 813.28],
  ["met5", 1.00, 867.68], ["met5", 2669.30, 867.68],
  ["met5", 1.00, 922.08], ["met5", 2669.30, 922.08],
  ["met5", 1.00, 976.48], ["met5", 2669.30, 976.48],
  ["met5", 1.00, 1030.88], ["met5", 2669.30, 1030.88],
  ["met5", 1.00, 1085.28], ["met5", 2669.30, 1085.28],
  ["met5", 1.00, 1139.68], ["met5", 2669.30, 1139.68],
  ["met5", 1.00, 1194.08], ["met5", 2669.30, 1194.08],
  ["met5", 1.00, 1248.48], ["met5", 2669.30, 1248.48],
  ["met5", 1.00, 1302.88], ["met5", 2669.30, 1302.88],
  ["met5", 1.00, 1357.28], ["met5", 2669.30, 1357.28],
  ["met5", 1.00, 1411.68], ["met5", 2669.30, 1411.68],
  ["met5", 1.00, 1466.08], ["met5", 2669.30, 1466.08],
  ["met5", 1.00, 1520.48], ["met5", 2669.30, 1520.48],
  ["met5", 1.00, 1574.88], ["met5", 2669.30, 1574.88],
  ["met5", 1.00, 1629.28], ["met5", 2669.30, 1629.28],
  ["met5", 1.00, 1683.68], ["met5", 2669.30, 1683.68],
  ["met5", 1.00, 1738.08], ["met5", 2669.30, 1738.08],
]
sources.VSS = [
  ["met5", 1.00, 24.48], ["met5", 2669.30, 24.48],
  ["met5", 1.00, 78.88], ["met5", 2669.30, 78.88],
  ["met5", 1.00, 133.28], ["met5", 2669.30, 133.28],
  ["met5", 1.00, 187.68], ["met5", 2669.30, 187.68],
  ["met5", 1.00, 242.08], ["met5", 2669.30, 242.08],
  ["met5", 1.00, 296.48], ["met5", 2669.30, 296.48],
  ["met5", 1.00, 350.88], ["met5", 2669.30, 350.88],
  ["met5", 1.00, 405.28], ["met5", 2669.30, 405.28],
  ["met5", 1.00, 459.68], ["met5", 2669.30, 459.68],
  ["met5", 1.00, 514.08], ["met5", 2669.30, 514.08],
  ["met5", 1.00, 568.48], ["met5", 2669.30, 568.48],
  ["met5", 1.00, 622.88], ["met5", 2669.30, 622.88],
  ["met5", 1.00, 677.28], ["met5", 2669.30, 677.28],
  ["met5", 1.00, 731.68], ["met5", 2669.30, 731.68],
  ["met5", 1.00, 786.08], ["met5", 2669.30, 786.08],
  ["met5", 1.00, 840.48], ["met5", 2669.30, 840.48],
  ["met5", 1.00, 894.88], ["met5", 2669.30, 894.88],
  ["met5", 1.00, 949.28], ["met5", 2669.30, 949.28],
  ["met5", 1.00, 1003.68], ["met5", 2669.30, 1003.68],
  ["met5", 1.00, 1058.08], ["met5", 2669.30, 1058.08],
  ["met5", 1.00, 1112.48], ["met5", 2669.30, 1112.48],
  ["met5", 1.00, 1166.88], ["met5", 2669.30, 1166.88],
  ["met5", 1.00, 1221.28], ["met5", 2669.30, 1221.28],
  ["met5", 1.00, 1275.68], ["met5", 2669.30, 1275.68],
  ["met5", 1.00, 1330.08], ["met5", 2669.30, 1330.08],
  ["met5", 1.00, 1384.48], ["met5", 2669.30, 1384.48],
  ["met5", 1.00, 1438.88], ["met5", 2669.30, 1438.88],
  ["met5", 1.00, 1493.28], ["met5", 2669.30, 1493.28],
  ["met5", 1.00, 1547.68], ["met5", 2669.30, 1547.68],
  ["met5", 1.00, 1602.08], ["met5", 2669.30, 1602.08],
  ["met5", 1.00, 1656.48], ["met5", 2669.30, 1656.48],
  ["met5", 1.00, 1710.88], ["met5", 2669.30, 1710.88],
  ["met5", 1.00, 1765.28], ["met5", 2669.30, 1765.28],
]
