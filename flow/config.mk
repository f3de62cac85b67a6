export DESIGN_NAME = mau
export DESIGN_NICKNAME = mau
export PLATFORM = asap7

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export MAU_REVISION ?= A
export VERILOG_FILES ?= $(FLOW_ROOT)/rtl/mau_pkg.sv $(filter-out %/mau_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(FLOW_ROOT)/constraints/mau.sdc
export MAU_SDC = $(SDC_FILE)

# macros
# Both SRAM views are typical only. They are used at every corner and derated in the SDC.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis
# Flops and clock buffers take the first flavor. SLVT is allowed for the rest, and its
# share is held under the specification's 32% by the repair steps and measured after
# every stage.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# scan
# Every flop becomes a scan flop and the chains are stitched on the synthesized netlist,
# which both revisions then lay out.
export POST_SYNTH_TCL = $(FLOW_ROOT)/flow/scan.tcl

include $(FLOW_ROOT)/flow/layout.mk
