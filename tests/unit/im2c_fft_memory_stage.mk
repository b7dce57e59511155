UNITS += im2c_fft_memory_stage

MEMORY_STAGE_BUILD := $(BUILD)/im2c_fft_memory_stage
MEMORY_STAGE_SOURCES := $(RTL)/im2c_sram_256x32.sv $(RTL)/im2c_clock_gate.sv $(RTL)/im2c_fft_butterfly.sv \
  $(RTL)/im2c_fft_memory_stage.sv $(CURDIR)/im2c_fft_memory_stage_tb.sv

im2c_fft_memory_stage: $(BUILD)/sram_models.v
	mkdir -p $(MEMORY_STAGE_BUILD)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_fft_memory_stage_tb \
	  -Mdir $(MEMORY_STAGE_BUILD) -o im2c_fft_memory_stage_tb $(MEMORY_STAGE_SOURCES) $(BUILD)/sram_models.v
	$(MEMORY_STAGE_BUILD)/im2c_fft_memory_stage_tb
