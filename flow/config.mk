export DESIGN_NAME = sca
export PLATFORM    = asap7

SCA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
SCA_RTL  ?= $(SCA_ROOT)/rtl

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(SCA_RTL)/*.sv))
export SDC_FILE      = $(SCA_ROOT)/flow/sca_func.sdc

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# The stock adder map (FAx1, HAxp5) and the pre-mapping ABC pass give
# slow carry chains at this clock. Leave adders to the delay-mapping ABC script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Yosys writes the buffers that join aliased kept wires in an order that
# follows the process environment, so another checkout path gave another
# instance order and another placement. Aliases stay assign statements,
# which OpenROAD merges on reading.
export SYNTH_INSBUF           = 0
# No source paths are written into the netlist.
export SYNTH_REPEATABLE_BUILD = 1

# FLOP POLARITY (FLOP_POLARITY from the Makefile, 0 by default)
# Flops are mapped by flow/dff_map.v, after flow/flop_polarity.py has chosen
# the registers that keep their inverted value (flow/synth.tcl).
ifeq ($(FLOP_POLARITY),1)
export SYNTH_SCRIPT = $(SCA_ROOT)/flow/synth.tcl
export DFF_MAP_FILE = $(SCA_ROOT)/flow/dff_map.v
endif
