UNITS += im2c_fft_sequencer

SEQUENCER_BUILD := $(BUILD)/im2c_fft_sequencer
SEQUENCER_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_fft_sequencer.sv $(CURDIR)/im2c_fft_sequencer_tb.sv

im2c_fft_sequencer:
	mkdir -p $(SEQUENCER_BUILD)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_fft_sequencer_tb \
	  -Mdir $(SEQUENCER_BUILD) -o im2c_fft_sequencer_tb $(SEQUENCER_SOURCES)
	$(SEQUENCER_BUILD)/im2c_fft_sequencer_tb
