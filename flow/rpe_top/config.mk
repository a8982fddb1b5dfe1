# Top level

export DESIGN_NAME = rpe_top
include flow/common.mk

# Sources
# The lanes enter as a hardened block by their abstract and timing views.
TOP_RTL ?= $(filter-out rtl/rpe_lane%,$(sort $(wildcard rtl/*.v)))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = constraints/rpe_top.func.sdc

# Lane views
LANE_VIEWS ?= build/flow/rpe_lane/results/$(PLATFORM)/rpe_lane/$(FLOW_VARIANT)
export ADDITIONAL_LEFS += $(LANE_VIEWS)/rpe_lane.lef
BLOCK_SLOW_VIEWS = $(LANE_VIEWS)/rpe_lane_slow.lib
BLOCK_FAST_VIEWS = $(LANE_VIEWS)/rpe_lane_fast.lib
BLOCK_TYP_VIEWS = $(LANE_VIEWS)/rpe_lane_typ.lib

# Outline
# The plan's columns set the width. The core is as high as the lane band
# needs: it starts at 862 um and holds the lane, which is 880.74 um high.
export DIE_AREA = 0 0 2000.16 1769.04
export CORE_AREA = 12.48 11.34 1987.68 1757.70
export MACRO_PLACEMENT_TCL = flow/scripts/macros_top.tcl
export IO_CONSTRAINTS = flow/scripts/pins_top.tcl
export PDN_TCL = flow/scripts/pdn_top.tcl

# Placement
# Scan chains of each clock. Chain 7 holds the ring_clk flops.
export SCAN_CHAINS = clk {0 1 2 3 4 5 6} ring_clk 7
export PLACE_DENSITY = 0.66
