UNITS += im2c_bin_proc
BIN_PROC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BIN_PROC_BUILD := $(BIN_PROC_ROOT)/build/unit/im2c_bin_proc
BIN_PROC_CASES := $(BIN_PROC_ROOT)/tests/cases/bin_proc
BIN_PROC_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
BIN_PROC_GENERATOR := $(BIN_PROC_ROOT)/tests/unit/im2c_bin_proc_vectors.py
BIN_PROC_RTL := $(addprefix $(BIN_PROC_ROOT)/rtl/,im2c_pkg.sv im2c_cmul.sv im2c_sram_256x32.sv \
  im2c_sram_512x32.sv im2c_clock_gate.sv im2c_recip.sv im2c_bin_scale.sv im2c_bin_smooth.sv im2c_bin_proc.sv)
BIN_PROC_SRAMS := $(addprefix $(BIN_PROC_BUILD)/sram/,sky130_sram_1kbyte_1rw1r_32x256_8.v \
  sky130_sram_2kbyte_1rw1r_32x512_8.v)
BIN_PROC_TB := $(BIN_PROC_ROOT)/tests/unit/im2c_bin_proc_tb.sv $(BIN_PROC_ROOT)/tests/unit/clock_gate_cell.sv
BIN_PROC_VECTORS := $(BIN_PROC_CASES)/periods.txt

.PHONY: im2c_bin_proc im2c_bin_proc_vectors

im2c_bin_proc: $(BIN_PROC_BUILD)/Vim2c_bin_proc_tb $(BIN_PROC_VECTORS)
	cd $(BIN_PROC_BUILD) && ./Vim2c_bin_proc_tb +cases=$(BIN_PROC_CASES)

im2c_bin_proc_vectors: $(BIN_PROC_VECTORS)

# The generator writes every file of the case folder, periods.txt stands for all of them.
$(BIN_PROC_VECTORS): $(BIN_PROC_GENERATOR) $(BIN_PROC_ROOT)/rtl/im2c_pkg.sv
	python3 $(BIN_PROC_GENERATOR) --out $(BIN_PROC_CASES)

# The macro models print every access unless VERBOSE is 0, so a quiet copy is compiled.
$(BIN_PROC_BUILD)/sram/%.v: $(BIN_PROC_SRAM_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(BIN_PROC_BUILD)/Vim2c_bin_proc_tb: $(BIN_PROC_RTL) $(BIN_PROC_SRAMS) $(BIN_PROC_TB)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module im2c_bin_proc_tb -Mdir $(BIN_PROC_BUILD)/obj -o ../Vim2c_bin_proc_tb \
	  $(BIN_PROC_RTL) $(BIN_PROC_SRAMS) $(BIN_PROC_TB)
