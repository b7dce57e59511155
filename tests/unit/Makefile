# Unit testbenches, one fragment per module.
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/unit
RTL := $(ROOT)/rtl
PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4

UNITS :=

# QUIET SRAM MODELS
$(BUILD)/sram_models.v:
	mkdir -p $(BUILD)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	  $(SRAM_VERILOG)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(SRAM_VERILOG)/sky130_sram_2kbyte_1rw1r_32x512_8.v > $@

include $(wildcard *.mk)

all: $(UNITS)

.PHONY: all $(UNITS)
