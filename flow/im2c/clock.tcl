# Clock tree: lane trees local to their capture groups, the core tree to every SRAM clk0 and clk1 pin within 4.0 ns, then the constraints again and timing repair.
