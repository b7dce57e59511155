UNITS += im2c_config

CONFIG_BUILD := $(BUILD)/im2c_config
CONFIG_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_clock_gate.sv $(RTL)/im2c_config.sv \
  $(CURDIR)/im2c_config_tb.sv $(CURDIR)/clock_gate_cell.sv

im2c_config:
	mkdir -p $(CONFIG_BUILD)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_config_tb \
	  -Mdir $(CONFIG_BUILD) -o im2c_config_tb $(CONFIG_SOURCES)
	$(CONFIG_BUILD)/im2c_config_tb
