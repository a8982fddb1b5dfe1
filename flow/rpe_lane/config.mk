# Registration lane

export DESIGN_NAME = rpe_lane
include flow/common.mk

# Sources
LANE_RTL ?= $(sort $(wildcard rtl/rpe_lane*.v))
export VERILOG_FILES = $(LANE_RTL) rtl/rpe_sram_256x64.v rtl/rpe_clock_gate.v
export SDC_FILE = constraints/rpe_lane.func.sdc

# Outline
# The lane fills the 800 um macro column. Its height gives the cells about
# 60% of the core outside the table row, from the area after the lane's
# stage split (368,000 um2 of cells), in whole rows of 3.78 um.
export DIE_AREA = 0 0 800.16 880.74
export CORE_AREA = 3.84 3.78 796.32 876.96
export MACRO_PLACEMENT_TCL = flow/scripts/macros_lane.tcl
export IO_CONSTRAINTS = flow/scripts/pins_lane.tcl
export PDN_TCL = flow/scripts/pdn_lane.tcl

# Placement
# Two scan chains, both on clk
export SCAN_CHAINS = clk {0 1}
export PLACE_DENSITY = 0.65
