UNITS += im2c_envelope

ENVELOPE_BUILD := $(BUILD)/im2c_envelope
ENVELOPE_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_clock_gate.sv $(RTL)/im2c_sram_256x32.sv \
  $(RTL)/im2c_envelope.sv $(CURDIR)/im2c_envelope_tb.sv $(BUILD)/sram_models.v

im2c_envelope: $(BUILD)/sram_models.v
	mkdir -p $(ENVELOPE_BUILD)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_envelope_tb \
	  -Mdir $(ENVELOPE_BUILD) -o im2c_envelope_tb $(ENVELOPE_SOURCES)
	$(ENVELOPE_BUILD)/im2c_envelope_tb
