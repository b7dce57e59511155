kind = "block"
kit = "sky130hd"
cells = 76000                 # ceiling: twice the requirements' estimate of 38,000 cells

[limits]
ir_drop_pct = 3               # each rail, with 4 mW in every SRAM

[routing]
top_layer = "met4"            # signals on met1 to met4
top_supply_layer = "met5"     # met5 carries power

[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0, "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0 }

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.111            # 90 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["tx_fclk", "rx_fclk"]
modes = ["func"]
period_ns = 16.276            # 61.44 MHz, both edges carry data
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["out_fclk"]
modes = ["func"]
period_ns = 11.111            # core_clk forwarded with the output lane
uncertainty_ns = [0.05, 0.5]

# CLOCKS, SCAN SHIFT: every clock port carries the 25 MHz scan clock

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# INPUT LANES: center-aligned DDR, data valid 1.8 ns either side of each edge at the pins

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_flag"]
modes = ["func"]
input_ns = [1.8, 6.338]       # half period 8.138 less 1.8
both_edges = true
against = "pin"

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_flag"]
modes = ["func"]
input_ns = [1.8, 6.338]
both_edges = true
against = "pin"

# OUTPUT LANE: edge-aligned SDR, data within 0.6 ns of out_fclk at the pins

[[timing.port]]
name = ["out_data*", "out_valid", "out_flag"]
modes = ["func"]
output_ns = [0.6, -0.6]
against = "pin"

# RESET AND SCAN ENABLE

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func", "shift"]
input_ns = [5.0, 5.0]

# OTHER PORTS IN SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS, EVERY PORT AND MODE

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# BENCH FIGURES FROM THE SUSTAINED WORKLOAD

[[goal]]
figure = "bench_suppression_db"       # FIGURE suppression_db, on block 24
min = 20.0

[[goal]]
figure = "bench_cycles_per_sample"    # FIGURE cycles_per_sample, 90 MHz / 7.68 Msps = 11.719
max = 11.72

[[goal]]
figure = "bench_latency_cycles"       # FIGURE latency_cycles, largest capture-to-output latency
max = 3200

# OUTLINE, FIXED AT RTL FREEZE: 3:2, 45% of the core less the keep-out

[[goal]]
figure = "die_area_um2"               # 2,904.9 x 1,947.5 um
max = 5657500
