# Flow settings shared by both levels

export PLATFORM = ihp-sg13g2
export NUM_CORES = 8
export WORK_HOME = build/flow/$(DESIGN_NAME)

# Views of the kit and the SRAM
KIT_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_MASTER
export ADDITIONAL_LEFS += $(KIT_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS += $(KIT_DIR)/gds/$(SRAM_MASTER).gds

# Corners
# The SRAM views are the copies that flow.mk writes with a readable
# output load limit.
SRAM_VIEWS = build/flow/views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                        $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                        $(BLOCK_FAST_VIEWS)

# The typical corner serves only the lane's own timing view
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/$(SRAM_MASTER)_typ_1p20V_25C.lib \
                       $(BLOCK_TYP_VIEWS)

# Constraints
# The functional SDC leaves scan_en free in the flow, so that the resizer
# buffers its fanout.
export SCAN_ENABLE_FREE = 1

# Synthesis
# Map against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export TAPCELL_TCL = flow/scripts/cut_rows.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MACRO_HALO = 8

# The macros are placed by script, so the macro placer only finds them
# fixed. A zero halo keeps it from rejecting those flush with the core.
export MACRO_PLACE_HALO = 0 0

# Placement
# Chains are stitched by location once the cells have their first places.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/global_route.tcl

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too. The tree is timed
# and repaired in the post-tree hook, once the macro branch is connected and
# the port budgets count from the built tree.
export CTS_CLUSTER_SIZE ?= 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# Routing and fill
# Decap cells stay out of the fill, which is placed after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
