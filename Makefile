# loggia-rpe build

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all test ci cases cases-check model-test lint signoff-function signoff-early \
        signoff-early-lane signoff-early-top floorplan-check clean signoff signoff-lane \
        signoff-top own-checks xcheck scan-flush flat-timing ir-sum utilization outline antenna-strict antenna-strict-revb antenna-calibrate \
        clock-report base-layers

all: test

# The test command: every check that CI runs
test ci:
	bash scripts/ci.sh

include flow/flow.mk

# Model and cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# Regenerate the cases into the build folder and compare with the committed ones
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/gen_cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

# Lint of the whole RTL with the kit's SRAM and clock-gate models
SRAM_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_UDP = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module rpe_top rtl/*.v \
	  $(SRAM_MODEL)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  +define+FUNCTIONAL $(CELL_UDP) $(CELL_MODEL) -Wno-fatal 2>&1 | tee build/lint.log | grep -E "^%Error" && exit 1 || true

# Sign-off groups that CI runs on every landing
signoff-function:
	signoff run signoff/rpe_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/rpe_lane
	signoff run signoff/rpe_top.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/rpe_top

signoff-early: signoff-early-lane signoff-early-top

signoff-early-lane: lane-place
	signoff run signoff/rpe_lane.toml --early $(LANE_RESULTS)/3_place.odb

signoff-early-top: top-synth
	signoff run signoff/rpe_top.toml --early build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(FLOW_VARIANT)/1_2_yosys.v

# Floorplan and scan targets on the databases that CI places: the outline,
# macros, pin sides, halos, layers and grid of both levels, a shift through
# every chain of the lane placed and of the top stitched after its first
# placement (two chains on clk in the lane; chains 0 to 6 on clk and 7 on
# ring_clk at the top, each from its scan_in to its scan_out), and the
# starting utilization from the synthesized netlists and the configured core
floorplan-check: lane-place top-floorplan
	CHECK_LEVEL=rpe_lane CHECK_ODB=$(LANE_RESULTS)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=rpe_top CHECK_ODB=$(TOP_RESULTS)/3_2_place_iop.odb openroad -exit -no_init scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_flush.py rpe_lane $(LANE_RESULTS)/3_place.odb --out build/floorplan_check/scan_rpe_lane
	$(PYTHON) scripts/scan_flush.py rpe_top $(TOP_RESULTS)/3_2_place_iop.odb --lane $(LANE_RESULTS)/3_place.odb \
	  --out build/floorplan_check/scan_rpe_top
	$(PYTHON) scripts/utilization.py --variant $(FLOW_VARIANT) \
	  --top-odb $(TOP_RESULTS)/3_2_place_iop.odb --lane-odb $(LANE_RESULTS)/3_place.odb

# Whole sign-off of both levels from a clean checkout, then the project's
# own checks. It takes hours and runs outside CI. Independent parts run side
# by side in three phases, each flow session on its own pinned thread count:
# the lane's sign-off, the reset simulation and revision B's synthesis
# beside the top's layout, and revision B's ECO right after it; the top's
# and revision B's sign-off beside the strict antenna deck, the base-layer
# comparison and the other checks that read only the layouts; then the
# checks that read sign-off's reports, and the hand-off. A phase goes on
# past a failed part (-k) and the target fails at the end if any part
# failed. (Release 1.1 ran revision B's ECO only after the top's layout
# phase had ended, and its DRC then ended that much after the top's.)
LAYOUT_CHECKS = antenna-strict antenna-strict-revb scan-flush utilization clock-report base-layers
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-lane revb-layout xcheck || status=1; \
	$(MAKE) --no-print-directory -k -j8 signoff-top signoff-top-revb-run $(LAYOUT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k -j3 $(filter-out xcheck $(LAYOUT_CHECKS),$(OWN_CHECKS)) handoff || status=1; \
	exit $$status

signoff-lane: lane-spares
	signoff run signoff/rpe_lane.toml

signoff-top: top-signed
	signoff run signoff/rpe_top.toml -D variant=$(TOP_SIGNED)

# Revision B: the ECO on revision A's signed database, its disturbance and
# its own sign-off against the resynthesized patched RTL
REVB_SIGNED = $(TOP_SIGNED)-revb
.PHONY: revb-layout signoff-top-revb-run
# Its synthesis reads the lane's views, so it starts once the top's layout,
# which needs them too, has ended (beside it, it started before the lane's
# views existed and stopped)
revb-layout: top-signed
	$(MAKE) --no-print-directory revb-synth
	$(MAKE) --no-print-directory revb-eco REVA_VARIANT=$(TOP_SIGNED) FLOW_VARIANT=$(REVB_SIGNED) LANE_VIEWS=$(LANE_VIEWS)
	$(MAKE) --no-print-directory revb-disturbance REVA_VARIANT=$(TOP_SIGNED) FLOW_VARIANT=$(REVB_SIGNED)

signoff-top-revb-run:
	signoff run signoff/rpe_top_revb.toml -D variant=$(REVB_SIGNED) -D reva=$(TOP_SIGNED)

signoff-top-revb: revb-layout
	$(MAKE) --no-print-directory signoff-top-revb-run

OWN_CHECKS = xcheck scan-flush flat-timing ir-sum utilization clock-report antenna-strict antenna-strict-revb base-layers
own-checks: $(OWN_CHECKS)

# Four-state simulation of the RTL after reset
xcheck:
	bash scripts/xcheck.sh

# Shift through every scan chain of both routed netlists
scan-flush: lane-spares top-signed
	$(PYTHON) scripts/scan_flush.py rpe_lane $(LANE_SIGNED_RESULTS)/6_final.v
	$(PYTHON) scripts/scan_flush.py rpe_top $(TOP_SIGNED_RESULTS)/6_final.v --lane $(LANE_SIGNED_RESULTS)/6_final.v

# Flat timing of both levels from sign-off's netlists and parasitics
flat-timing: flow-views
	bash scripts/flat_timing.sh

# Summed static drop of lane and top from their sign-off reports
ir-sum:
	$(PYTHON) scripts/ir_sum.py

# The kit's antenna deck on the top's GDS with no diode counted as protection
antenna-strict: top-signed
	bash scripts/antenna_strict.sh $(TOP_SIGNED_RESULTS)/6_final.gds rpe_top

# The same deck on revision B, whose new nets take spare diodes only
# (run make revb-layout or signoff-top-revb first)
antenna-strict-revb:
	bash scripts/antenna_strict.sh $(REVB_SIGNED_RESULTS)/6_final.gds rpe_top build/antenna_strict_revb

# Calibration of the antenna round's reading against the strict deck with a
# lower reporting floor, on a routed top: make antenna-calibrate
# CALIBRATE_VARIANT=base (a measurement, not a check; runs/antenna)
CALIBRATE_VARIANT ?= base
CALIBRATE_DIR = build/antenna_calibrate/$(CALIBRATE_VARIANT)
.PHONY: antenna-calibrate
antenna-calibrate:
	mkdir -p $(CALIBRATE_DIR)
	$(FLOW_TOP) FLOW_VARIANT=$(CALIBRATE_VARIANT) run RUN_SCRIPT=flow/scripts/antenna_reading.tcl \
	  RUN_LOG_NAME_STEM=antenna_reading READING_STAGE=6_final READING_CSV=$(abspath $(CALIBRATE_DIR))/reading.csv \
	  GATE_READING_CSV=$(abspath $(CALIBRATE_DIR))/gates.csv ANTENNA_TRIGGER=$(ANTENNA_TRIGGER) \
	  ANTENNA_BLOCK_TRIGGER=$(ANTENNA_BLOCK_TRIGGER) GATE_ANTENNA_LENGTH=$(GATE_ANTENNA_LENGTH)
	bash scripts/antenna_calibrate.sh build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(CALIBRATE_VARIANT)/6_final.gds \
	  rpe_top $(CALIBRATE_DIR)/reading.csv $(CALIBRATE_DIR) | tee $(CALIBRATE_DIR)/compare.txt

# Revision B against revision A on every base layer, by XOR of the GDS
PYTHON_EXE ?= /opt/eda/bin/python
REVB_SIGNED_RESULTS = build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(REVB_SIGNED)
.PHONY: base-layers
base-layers:
	$(PYTHON_EXE) scripts/base_layers.py $(TOP_SIGNED_RESULTS)/6_final.gds $(REVB_SIGNED_RESULTS)/6_final.gds \
	  --top rpe_top --threads 4

# Starting utilization against the outline, and the outline it asks for
utilization:
	$(PYTHON) scripts/utilization.py

outline:
	$(PYTHON) scripts/utilization.py --derive

# Clock tree figures of both levels, a session for each corner
CLOCK_STAGE ?= 6_final
# The ECO site: the quality register after the capture and the clk status register
ECO_SITE_CELLS = u_cal.quality5* u_status.*
clock-report: lane-spares top-signed
	$(FLOW_LANE) FLOW_VARIANT=$(LANE_SIGNED) run RUN_SCRIPT=flow/scripts/report_clock.tcl RUN_LOG_NAME_STEM=clock_slow CORNERS=slow CLOCK_STAGE=$(CLOCK_STAGE)
	$(FLOW_LANE) FLOW_VARIANT=$(LANE_SIGNED) run RUN_SCRIPT=flow/scripts/report_clock.tcl RUN_LOG_NAME_STEM=clock_fast CORNERS=fast CLOCK_STAGE=$(CLOCK_STAGE)
	$(FLOW_TOP) FLOW_VARIANT=$(TOP_SIGNED) run RUN_SCRIPT=flow/scripts/report_clock.tcl RUN_LOG_NAME_STEM=clock_slow CORNERS=slow CLOCK_STAGE=$(CLOCK_STAGE) \
	  CLOCK_NEAR_CELLS="$(ECO_SITE_CELLS)" CLOCK_NEAR_UM=100
	$(FLOW_TOP) FLOW_VARIANT=$(TOP_SIGNED) run RUN_SCRIPT=flow/scripts/report_clock.tcl RUN_LOG_NAME_STEM=clock_fast CORNERS=fast CLOCK_STAGE=$(CLOCK_STAGE) \
	  CLOCK_NEAR_CELLS="$(ECO_SITE_CELLS)" CLOCK_NEAR_UM=100

# Revision B RTL: a copy of rtl/ with the ECO's patch applied. Only files
# whose content changes are rewritten.
REVB_RTL = build/revb/rtl
.PHONY: revb-rtl
revb-rtl:
	rm -rf build/revb/patched
	mkdir -p build/revb/patched $(REVB_RTL)
	cp -r rtl build/revb/patched/
	cd build/revb/patched && patch -p1 --no-backup-if-mismatch --fuzz=0 < $(CURDIR)/eco/revb.patch
	rsync -rc --delete build/revb/patched/rtl/ $(REVB_RTL)/

clean:
	rm -rf build/*
