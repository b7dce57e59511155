UNITS += im2c_lane_in

LANE_IN_BUILD := $(BUILD)/im2c_lane_in
LANE_IN_SOURCES := $(RTL)/im2c_sync.sv $(RTL)/im2c_reset_sync.sv $(RTL)/im2c_lane_in.sv \
  $(CURDIR)/im2c_lane_in_tb.sv

im2c_lane_in:
	mkdir -p $(LANE_IN_BUILD)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_lane_in_tb \
	  -Mdir $(LANE_IN_BUILD) -o im2c_lane_in_tb $(LANE_IN_SOURCES)
	$(LANE_IN_BUILD)/im2c_lane_in_tb
