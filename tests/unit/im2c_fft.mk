UNITS += im2c_fft

FFT_BUILD := $(BUILD)/im2c_fft
FFT_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_cmul.sv $(RTL)/im2c_sram_256x32.sv $(RTL)/im2c_clock_gate.sv \
  $(RTL)/im2c_twiddle_table.sv $(RTL)/im2c_fft_butterfly.sv $(RTL)/im2c_fft_twiddle.sv $(RTL)/im2c_fft_stage.sv \
  $(RTL)/im2c_fft_memory_stage.sv $(RTL)/im2c_fft_input.sv $(RTL)/im2c_fft_output.sv $(RTL)/im2c_fft_sequencer.sv \
  $(RTL)/im2c_fft.sv $(CURDIR)/im2c_fft_tb.sv

im2c_fft: $(BUILD)/sram_models.v
	mkdir -p $(FFT_BUILD)/cases
	cd $(ROOT) && python3 $(CURDIR)/im2c_fft_vectors.py $(FFT_BUILD)/cases
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_fft_tb \
	  -Mdir $(FFT_BUILD) -o im2c_fft_tb $(FFT_SOURCES) $(BUILD)/sram_models.v
	$(FFT_BUILD)/im2c_fft_tb +cases=$(FFT_BUILD)/cases
