include = "signoff/im2c_eco1.limits.toml"
design = "$design_json"

# About 90,000 placed cells and a 2.9 x 1.9 mm die: every tool's time-out is taken four times.
patience = 4

[vars]
design_json = "eco/eco1/design.json"
build = "build/im2c_eco1"
release = "build/im2c"

# The patched RTL's synthesis, and the release's final database with the select gates.
[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# FROZEN DESIGN

# The 14 select gates, and diodes or a buffer where a rerouted net breaks the antenna rule, are the
# only new cells. They are placed on free sites with every start cell locked, and fill goes back
# around them.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds one OR2 gate at each macro select, csb0 and csb1 of the seven macros, which scan_en deselects in shift. No start cell moves, and the ports, pins, outline and clock trees are the release's."

# BENCH

# The testbench again, with its checks on the SRAM selects, the slot table and the gated clocks, which
# read the macros and clock gate cells inside the design. The design's own bench leaves them out,
# since it runs at the ports on the netlists too.
[[extra_bench]]
top = "im2c_tb"
files = ["build/im2c_eco1/src/tb/im2c_tb.sv"]
defines = ["IM2C_INTERNAL_CHECKS"]
plusargs = ["+test=workload", "+test=drift", "+test=lag96", "+test=packets", "+test=scan_shift", "+test=reset_tx",
            "+test=reset_rx", "+test=reset_adapt", "+test=lane_edges", "+test=faults", "+test=full_scale", "+test=reset_edges"]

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
lef = "$release/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$release/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "The SRAM view limits these pins to a 0.04 ns transition, which no kit cell can drive. They are held to the 1.0 ns of the constraints; the flow's run-time view holds them to 0.5 ns."

# The capture flops of each input lane are clocked by a short tree of their own beside the lane's
# pins, ahead of the rest of the lane domain, so that the double data rate window is met at the pins.
[[timing.offset]]
name = ["u_tx_lane.capture_*", "u_rx_lane.capture_*"]
reason = "The input lanes are timed at their pins (center-aligned double data rate, 1.8 ns either side of each edge). Their capture flops sit beside the pins on a one-buffer tree, about 0.4 ns after the clock pin at ss, while the lane's FIFO write side and the core follow the deeper trees."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in before placement and the eight chains are stitched after it."

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane.overflow_sticky", "u_rx_lane.read_pointer[3]", "u_rx_lane.read_pointer_gray", "u_rx_lane.write_pointer_gray", "u_tx_lane.overflow_sticky", "u_tx_lane.read_pointer[3]", "u_tx_lane.read_pointer_gray", "u_tx_lane.write_pointer_gray"]
reason = "Each lane FIFO's Gray-coded write and read pointers cross through two-flop synchronizers (im2c_sync); synthesis merged each read pointer's top Gray bit with its binary top bit, read_pointer[3]. The sticky overflow flag is a level held until a lane reset and crosses the same way."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_rx.first_stage", "u_reset_rx.second_stage", "u_reset_tx.first_stage", "u_reset_tx.second_stage"]
modes = ["func"]
reason = "rst_n asserts each lane domain's reset synchronizer asynchronously and is released through its two flops. In shift, test_mode bypasses the synchronizers and rst_n is timed as an input of the scan clock."

[[crossing]]
scheme = "reset"
from = ["rx_lane_reset", "tx_lane_reset"]
modes = ["func"]
reason = "The self-clearing lane resets of the CONTROL register assert the lane domain's reset synchronizer as rst_n does (interface, Resets)."

[[crossing]]
scheme = "qualified"
from = ["u_tx_lane.fifo_memory"]
to = ["tx_word_data", "tx_word_is_sample"]
reason = "Transmit FIFO words, written in tx_fclk and read in core_clk only from entries that the synchronized Gray write pointer shows as written."

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane.fifo_memory"]
to = ["rx_word_data", "rx_word_is_sample"]
reason = "Receive FIFO words, written in rx_fclk and read in core_clk only from entries that the synchronized Gray write pointer shows as written."

# GOALS OF THE ECO

# The 14 select gates, and diodes where a rerouted net breaks the antenna rule.
[[goal]]
figure = "cells_added"
max = 40

# The select nets, the scan enable nets that took a gate, and their neighbours that the router takes up.
[[goal]]
figure = "nets_rerouted"
max = 200

# POWER

# Both ends of every met5 strap, where the chip's ring feeds the block at the west and east edges.
[power]
sources.VDD = [
  ["met5", 1.00, 51.68], ["met5", 2903.90, 51.68],
  ["met5", 1.00, 106.08], ["met5", 2903.90, 106.08],
  ["met5", 1.00, 160.48], ["met5", 2903.90, 160.48],
  ["met5", 1.00, 214.88], ["met5", 2903.90, 214.88],
  ["met5", 1.00, 269.28], ["met5", 2903.90, 269.28],
  ["met5", 1.00, 323.68], ["met5", 2903.90, 323.68],
  ["met5", 1.00, 378.08], ["met5", 2903.90, 378.08],
  ["met5", 1.00, 432.48], ["met5", 2903.90, 432.48],
  ["met5", 1.00, 486.88], ["met5", 2903.90, 486.88],
  ["met5", 1.00, 541.28], ["met5", 2903.90, 541.28],
  ["met5", 1.00, 595.68], ["met5", 2903.90, 595.68],
  ["met5", 1.00, 650.08], ["met5", 2903.90, 650.08],
  ["met5", 1.00, 704.48], ["met5", 2903.90, 704.48],
  ["met5", 1.00, 758.88], ["met5", 2903.90, 758.88],
  ["met5", 1.00, 813.28], ["met5", 2903.90, 813.28],
  ["met5", 1.00, 867.68], ["met5", 2903.90, 867.68],
  ["met5", 1.00, 922.08], ["met5", 2903.90, 922.08],
  ["met5", 1.00, 976.48], ["met5", 2903.90, 976.48],
  ["met5", 1.00, 1030.88], ["met5", 2903.90, 1030.88],
  ["met5", 1.00, 1085.28], ["met5", 2903.90, 1085.28],
  ["met5", 1.00, 1139.68], ["met5", 2903.90, 1139.68],
  ["met5", 1.00, 1194.08], ["met5", 2903.90, 1194.08],
  ["met5", 1.00, 1248.48], ["met5", 2903.90, 1248.48],
  ["met5", 1.00, 1302.88], ["met5", 2903.90, 1302.88],
  ["met5", 1.00, 1357.28], ["met5", 2903.90, 1357.28],
  ["met5", 1.00, 1411.68], ["met5", 2903.90, 1411.68],
  ["met5", 1.00, 1466.08], ["met5", 2903.90, 1466.08],
  ["met5", 1.00, 1520.48], ["met5", 2903.90, 1520.48],
  ["met5", 1.00, 1574.88], ["met5", 2903.90, 1574.88],
  ["met5", 1.00, 1629.28], ["met5", 2903.90, 1629.28],
  ["met5", 1.00, 1683.68], ["met5", 2903.90, 1683.68],
  ["met5", 1.00, 1738.08], ["met5", 2903.90, 1738.08],
  ["met5", 1.00, 1792.48], ["met5", 2903.90, 1792.48],
  ["met5", 1.00, 1846.88], ["met5", 2903.90, 1846.88],
  ["met5", 1.00, 1901.28], ["met5", 2903.90, 1901.28],
]
sources.VSS = [
  ["met5", 1.00, 24.48], ["met5", 2903.90, 24.48],
  ["met5", 1.00, 78.88], ["met5", 2903.90, 78.88],
  ["met5", 1.00, 133.28], ["met5", 2903.90, 133.28],
  ["met5", 1.00, 187.68], ["met5", 2903.90, 187.68],
  ["met5", 1.00, 242.08], ["met5", 2903.90, 242.08],
  ["met5", 1.00, 296.48], ["met5", 2903.90, 296.48],
  ["met5", 1.00, 350.88], ["met5", 2903.90, 350.88],
  ["met5", 1.00, 405.28], ["met5", 2903.90, 405.28],
  ["met5", 1.00, 459.68], ["met5", 2903.90, 459.68],
  ["met5", 1.00, 514.08], ["met5", 2903.90, 514.08],
  ["met5", 1.00, 568.48], ["met5", 2903.90, 568.48],
  ["met5", 1.00, 622.88], ["met5", 2903.90, 622.88],
  ["met5", 1.00, 677.28], ["met5", 2903.90, 677.28],
  ["met5", 1.00, 731.68], ["met5", 2903.90, 731.68],
  ["met5", 1.00, 786.08], ["met5", 2903.90, 786.08],
  ["met5", 1.00, 840.48], ["met5", 2903.90, 840.48],
  ["met5", 1.00, 894.88], ["met5", 2903.90, 894.88],
  ["met5", 1.00, 949.28], ["met5", 2903.90, 949.28],
  ["met5", 1.00, 1003.68], ["met5", 2903.90, 1003.68],
  ["met5", 1.00, 1058.08], ["met5", 2903.90, 1058.08],
  ["met5", 1.00, 1112.48], ["met5", 2903.90, 1112.48],
  ["met5", 1.00, 1166.88], ["met5", 2903.90, 1166.88],
  ["met5", 1.00, 1221.28], ["met5", 2903.90, 1221.28],
  ["met5", 1.00, 1275.68], ["met5", 2903.90, 1275.68],
  ["met5", 1.00, 1330.08], ["met5", 2903.90, 1330.08],
  ["met5", 1.00, 1384.48], ["met5", 2903.90, 1384.48],
  ["met5", 1.00, 1438.88], ["met5", 2903.90, 1438.88],
  ["met5", 1.00, 1493.28], ["met5", 2903.90, 1493.28],
  ["met5", 1.00, 1547.68], ["met5", 2903.90, 1547.68],
  ["met5", 1.00, 1602.08], ["met5", 2903.90, 1602.08],
  ["met5", 1.00, 1656.48], ["met5", 2903.90, 1656.48],
  ["met5", 1.00, 1710.88], ["met5", 2903.90, 1710.88],
  ["met5", 1.00, 1765.28], ["met5", 2903.90, 1765.28],
  ["met5", 1.00, 1819.68], ["met5", 2903.90, 1819.68],
  ["met5", 1.00, 1874.08], ["met5", 2903.90, 1874.08],
  ["met5", 1.00, 1928.48], ["met5", 2903.90, 1928.48],
]
