UNITS += im2c_constraint

CONSTRAINT_BUILD := $(BUILD)/im2c_constraint
CONSTRAINT_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_clock_gate.sv $(RTL)/im2c_sram_512x32.sv $(RTL)/im2c_rx_align.sv \
  $(CURDIR)/clock_gate_cell.sv \
  $(RTL)/im2c_clock_forward.sv $(RTL)/im2c_constraint.sv $(CURDIR)/im2c_constraint_tb.sv $(BUILD)/sram_models.v

im2c_constraint: $(BUILD)/sram_models.v
	mkdir -p $(CONSTRAINT_BUILD)
	verilator $(VERILATOR_FLAGS) --assert --timescale 1ns/1ps --top-module im2c_constraint_tb \
	  -Mdir $(CONSTRAINT_BUILD) -o im2c_constraint_tb $(CONSTRAINT_SOURCES)
	$(CONSTRAINT_BUILD)/im2c_constraint_tb | tee $(CONSTRAINT_BUILD)/run.log
	grep -q '^PASS im2c_constraint' $(CONSTRAINT_BUILD)/run.log
