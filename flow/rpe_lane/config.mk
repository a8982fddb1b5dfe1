# Registration lane

export DESIGN_NAME = rpe_lane
include flow/common.mk

# Sources
LANE_RTL ?= $(sort $(wildcard rtl/rpe_lane*.v))
export VERILOG_FILES = $(LANE_RTL) rtl/rpe_sram_256x64.v rtl/rpe_clock_gate.v
export SDC_FILE = constraints/rpe_lane.func.sdc

# Outline
# The lane fills the 800 um macro column. Its height gives the cells 60% of
# the core outside the table row, from the area at the first synthesis.
export DIE_AREA = 0 0 800.16 820.26
export CORE_AREA = 3.84 3.78 796.32 816.48
export MACRO_PLACEMENT_TCL = flow/scripts/macros_lane.tcl
export IO_CONSTRAINTS = flow/scripts/pins_lane.tcl
export PDN_TCL = flow/scripts/pdn_lane.tcl

# Placement
# Two scan chains, both on clk
export SCAN_CHAINS = clk {0 1}
export PLACE_DENSITY = 0.65
