# outline
# Revision A's length sets the pin columns of both revisions. Revision B moves only the
# east edge, by exactly 5% of that length. The core keeps a margin of four rows inside the die,
# so that its outer rails keep their vias.
# The floorplan database of the scan netlist holds 11,567 um2 of cells and taps and
# 15,592 um2 of macros, so the starting utilization of 42% needs a core of 64,665 um2. The
# length stays at 560 um and the height takes the rest: 430 rows of 0.27 um (116.10 um of
# core, 118.26 um of die, 41.9%). The specification's floorplan section gives the reasons.
export MAU_LENGTH_A ?= 560.0
export MAU_HEIGHT ?= 118.26
MAU_LENGTH = $(shell awk 'BEGIN { l = $(MAU_LENGTH_A); if ("$(MAU_REVISION)" == "B") l = 0.95 * l; printf "%.3f", l }')
MAU_DIE_HEIGHT = $(shell awk 'BEGIN { printf "%.3f", int($(MAU_HEIGHT) / 0.27 + 1e-6) * 0.27 }')
MAU_CORE_RIGHT = $(shell awk 'BEGIN { printf "%.3f", 1.08 + int(($(MAU_LENGTH) - 2.16) / 0.054 + 1e-6) * 0.054 }')
export DIE_AREA = 0 0 $(MAU_LENGTH) $(MAU_DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(MAU_CORE_RIGHT) $(shell awk 'BEGIN { printf "%.3f", $(MAU_DIE_HEIGHT) - 1.08 }')

# floorplan
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/taps.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# placement
# Port buffers are the driving cell that the SDC assumes for a neighbouring stage.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_R
export PLACE_DENSITY = 0.62

# One site of padding on each side of every cell leaves the router room for pin access on
# M1 and M2, where 41% of the detailed router's violations lay in the middle of the band.
# Global routing of a trial placement at the stock layer adjustment overflowed by 967
# tracks with it and by 2,097 without.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/vector_columns.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/vector_release.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl

# clock tree and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
# Slew is repaired to 20% inside the Liberty limits on estimated wires. Two nets of
# placement buffers, each reaching nine loads 110 um away, were estimated at 287 ps after
# placement and extracted at 480 ps after routing, where only the ECO stage repaired them.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_repair.tcl

# routing
include $(FLOW_ROOT)/flow/route.mk

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_report.tcl
