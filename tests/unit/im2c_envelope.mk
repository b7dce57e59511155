UNITS += im2c_envelope

ENVELOPE_BUILD := $(BUILD)/im2c_envelope
ENVELOPE_SOURCES := $(RTL)/im2c_pkg.sv $(RTL)/im2c_clock_gate.sv $(RTL)/im2c_sram_256x32.sv \
  $(RTL)/im2c_envelope.sv $(CURDIR)/im2c_envelope_tb.sv $(BUILD)/sram_models.v

# The error limit keeps an RTL assertion from stopping the run before the testbench's own checks
# report, and the log is searched for the RTL assertions and the macro model's collision warning.
im2c_envelope: $(BUILD)/sram_models.v
	mkdir -p $(ENVELOPE_BUILD)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module im2c_envelope_tb \
	  -Mdir $(ENVELOPE_BUILD) -o im2c_envelope_tb $(ENVELOPE_SOURCES)
	$(ENVELOPE_BUILD)/im2c_envelope_tb +verilator+error+limit+100000 | tee $(ENVELOPE_BUILD)/run.log
	@echo "$$(grep -c 'Assertion failed' $(ENVELOPE_BUILD)/run.log) RTL assertion failures," \
	  "$$(grep -c 'WARNING: Writing and reading' $(ENVELOPE_BUILD)/run.log) SRAM read and write collisions"
	! grep -q -e 'Assertion failed' -e 'WARNING: Writing and reading' $(ENVELOPE_BUILD)/run.log
	grep -q '^PASS' $(ENVELOPE_BUILD)/run.log
