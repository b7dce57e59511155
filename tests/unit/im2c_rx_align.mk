UNITS += im2c_rx_align

RX_ALIGN_BUILD := $(BUILD)/im2c_rx_align
RX_ALIGN_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_clock_gate.sv $(RTL)/im2c_sram_512x32.sv $(RTL)/im2c_rx_align.sv \
  $(CURDIR)/clock_gate_cell.sv \
  $(CURDIR)/im2c_rx_align_tb.sv $(BUILD)/sram_models.v

im2c_rx_align: $(BUILD)/sram_models.v
	mkdir -p $(RX_ALIGN_BUILD)
	verilator $(VERILATOR_FLAGS) --assert --timescale 1ns/1ps --top-module im2c_rx_align_tb \
	  -Mdir $(RX_ALIGN_BUILD) -o im2c_rx_align_tb $(RX_ALIGN_SOURCES)
	$(RX_ALIGN_BUILD)/im2c_rx_align_tb | tee $(RX_ALIGN_BUILD)/run.log
	grep -q '^PASS im2c_rx_align' $(RX_ALIGN_BUILD)/run.log
