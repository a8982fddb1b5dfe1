# Flow targets of the lane and the top

FLOW_VARIANT ?= base
LANE_RTL ?= $(sort $(wildcard rtl/rpe_lane*.v))
TOP_RTL ?= $(filter-out rtl/rpe_lane%,$(sort $(wildcard rtl/*.v)))

# ORFS's stages of one design run one after another, also under make -j
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(FLOW_VARIANT)
FLOW_LANE = $(FLOW_ORFS) DESIGN_CONFIG=flow/rpe_lane/config.mk LANE_RTL="$(LANE_RTL)"
# The top's global route puts antenna diodes at the lanes' pins first, and
# its GDS takes in the lane's
# The lane's signed database is the routed one with spares and decap, in a
# variant of its own; CI's placed abstract comes from the flow's variant
LANE_SIGNED = $(FLOW_VARIANT)-spares
LANE_VIEWS_VARIANT = $(if $(filter 3_place,$(LANE_ABSTRACT_STAGE)),$(FLOW_VARIANT),$(LANE_SIGNED))
LANE_VIEWS ?= build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/$(LANE_VIEWS_VARIANT)
FLOW_TOP = $(FLOW_ORFS) DESIGN_CONFIG=flow/rpe_top/config.mk TOP_RTL="$(TOP_RTL)" LANE_VIEWS=$(LANE_VIEWS) \
           PRE_GLOBAL_ROUTE_TCL=flow/scripts/global_route_top.tcl \
           ADDITIONAL_GDS="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(LANE_VIEWS)/6_final.gds"
FLOW_STAMPS = build/flow/stamps/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_RESULTS = build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/$(FLOW_VARIANT)
LANE_REPORTS = build/flow/rpe_lane/reports/ihp-sg13g2/rpe_lane/$(FLOW_VARIANT)
LANE_SIGNED_RESULTS = build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/$(LANE_SIGNED)
TOP_RESULTS = build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(FLOW_VARIANT)
TOP_REPORTS = build/flow/rpe_top/reports/ihp-sg13g2/rpe_top/$(FLOW_VARIANT)

.PHONY: lane-synth lane-place lane-abstract top-synth top-place flow-views FORCE
FORCE:

# SRAM views
# The kit's SRAM Liberty gives the output load limit in farads (6.4e-14)
# against a unit of pF, and the resizer stops on it. The flow reads copies
# with the limit in pF.
SRAM_LIB = RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_SRAM_VIEWS = build/flow/views/$(SRAM_LIB)_slow_1p08V_125C.lib \
                  build/flow/views/$(SRAM_LIB)_fast_1p32V_m55C.lib \
                  build/flow/views/$(SRAM_LIB)_typ_1p20V_25C.lib

flow-views: $(FLOW_SRAM_VIEWS)

build/flow/views/%.lib: $(FLOW_PLATFORM)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

# Stage digests
# A stage runs again only when the content of its inputs changes: its
# digest file is rewritten, and so dated anew, only then.
define flow_digest
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Print the cell count of a synthesis, with and without buffers
define flow_cell_count
	@awk '/ cells$$/ && !total {total = $$1} /sg13g2_buf_/ {buffers += $$1} \
	  END {printf "%s synthesis: %d cells, %d buffers, %d without buffers\n", "$(1)", total, buffers, total - buffers}' \
	  $(2)/synth_stat.txt | tee $(2)/synth_cells.txt
endef

# Settings that shape a placed database. The report and the picture come
# with every placement run and are left out.
FLOW_SETTINGS = flow/common.mk flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
                flow/scripts/cut_rows.tcl flow/scripts/scan_replace.tcl \
                flow/scripts/scan_stitch.tcl flow/scripts/global_route.tcl

# Lane synthesis
LANE_SYNTH_INPUTS = $(LANE_RTL) rtl/rpe_sram_256x64.v rtl/rpe_clock_gate.v \
                    constraints/rpe_lane.func.sdc flow/common.mk flow/rpe_lane/config.mk \
                    $(FLOW_SRAM_VIEWS)

$(FLOW_STAMPS)/lane-synth.sum: FORCE $(FLOW_SRAM_VIEWS)
	$(call flow_digest,$(LANE_SYNTH_INPUTS),$(LANE_RTL))

$(FLOW_STAMPS)/lane-synth.done: $(FLOW_STAMPS)/lane-synth.sum
	$(FLOW_LANE) do-yosys-canonicalize do-yosys do-1_synth
	$(call flow_cell_count,rpe_lane,$(LANE_REPORTS))
	touch $@

lane-synth: $(FLOW_STAMPS)/lane-synth.done

# Lane floorplan, grid and placement, every stage saved
LANE_PLACE_INPUTS = $(FLOW_SETTINGS) flow/rpe_lane/config.mk flow/scripts/macros_lane.tcl \
                    flow/scripts/pins_lane.tcl flow/scripts/pdn_lane.tcl

$(FLOW_STAMPS)/lane-place.sum: FORCE
	$(call flow_digest,$(LANE_PLACE_INPUTS))

$(FLOW_STAMPS)/lane-place.done: $(FLOW_STAMPS)/lane-place.sum $(FLOW_STAMPS)/lane-synth.done
	$(FLOW_LANE) do-floorplan do-place
	$(FLOW_LANE) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(FLOW_LANE) run RUN_SCRIPT=flow/scripts/image.tcl RUN_LOG_NAME_STEM=3_image \
	  PLACE_IMAGE=$(abspath build/flow/rpe_lane_place.png)
	touch $@

lane-place: $(FLOW_STAMPS)/lane-place.done

# Later stages, each saved by the flow and stamped here
# flow_stage: level, stage, previous stage, flow targets, own inputs
define flow_stage
$$(FLOW_STAMPS)/$(1)-$(2).sum: FORCE
	$$(call flow_digest,$(5))

$$(FLOW_STAMPS)/$(1)-$(2).done: $$(FLOW_STAMPS)/$(1)-$(2).sum $$(FLOW_STAMPS)/$(1)-$(3).done
	$$(FLOW_$(shell echo $(1) | tr a-z A-Z)) $(4)
	touch $$@

$(1)-$(2): $$(FLOW_STAMPS)/$(1)-$(2).done
endef

CTS_INPUTS = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
GRT_INPUTS = flow/scripts/global_route.tcl
FINAL_INPUTS = flow/common.mk
# The flow's do-route would run global routing again
ROUTE_TARGETS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: lane-cts lane-grt lane-route lane-final top-cts top-grt top-route top-final
$(eval $(call flow_stage,lane,cts,place,do-cts,$(CTS_INPUTS) constraints/rpe_lane.func.sdc))
$(eval $(call flow_stage,lane,grt,cts,do-grt,$(GRT_INPUTS)))
$(eval $(call flow_stage,lane,route,grt,$(ROUTE_TARGETS),$(FINAL_INPUTS)))
$(eval $(call flow_stage,lane,final,route,do-finish do-gds,$(FINAL_INPUTS)))
$(eval $(call flow_stage,top,cts,place,do-cts,$(CTS_INPUTS) flow/scripts/cts_post_top.tcl flow/scripts/cts_leaves.tcl flow/scripts/cts_balance.tcl constraints/rpe_top.func.sdc))
$(eval $(call flow_stage,top,grt,cts,do-grt,$(GRT_INPUTS) flow/scripts/global_route_top.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/block_antennas.tcl))
$(eval $(call flow_stage,top,route,grt,$(ROUTE_TARGETS),$(FINAL_INPUTS)))
$(eval $(call flow_stage,top,final,route,do-finish do-gds,$(FINAL_INPUTS)))

# Spare cells and decap
# Each level gets them on its closed database, after its last ECO round: the
# stage moves no earlier cell and routes only the spares' tie nets
# (spares.tcl). SPARES_SOURCE names the variant that it starts from.
SPARES_INPUTS = flow/scripts/spares.tcl flow/scripts/global_route.tcl
SPARES_SOURCE ?= $(FLOW_VARIANT)

# Cluster grid pitch, the ECO site's cells and the ports that get clusters
# beside them, by level
LANE_SPARES = SPARE_PITCH=160 SPARE_PORTS="*"
# The site clusters centre on the registers that revision B drives
TOP_SPARES = SPARE_PITCH=200 SPARE_SITE_CELLS="u_cal.quality5* u_status.u_mark*" SPARE_SITE_CLUSTERS=4 SPARE_SITE_ROOM=60 \
             SPARE_PORTS="stripe_* res_*"
.PHONY: lane-spares lane-spares-stage top-spares-stage
$(FLOW_STAMPS)/lane-spares.sum: FORCE
	$(call flow_digest,$(SPARES_INPUTS) flow/rpe_lane/config.mk,$(LANE_SPARES))

$(FLOW_STAMPS)/lane-spares.done: $(FLOW_STAMPS)/lane-spares.sum $(FLOW_STAMPS)/lane-final.done
	$(MAKE) --no-print-directory lane-spares-stage SPARES_SOURCE=$(FLOW_VARIANT) FLOW_VARIANT=$(LANE_SIGNED)
	touch $@

lane-spares: $(FLOW_STAMPS)/lane-spares.done

# Run the stage on a routed level: make lane-spares-stage SPARES_SOURCE=V FLOW_VARIANT=NEW
spares_stage = \
	mkdir -p $(2) && \
	cp $(1)/6_final.odb $(2)/6_eco_in.odb && \
	cp $(1)/6_final.sdc $(2)/6_eco_in.sdc && \
	cp $(1)/1_2_yosys.v $(1)/1_2_yosys.sdc $(1)/1_synth.sdc $(2)/ && \
	rm -f $(2)/6_1_fill.odb $(2)/6_1_fill.sdc $(2)/6_final.*

lane-spares-stage:
	$(call spares_stage,build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/$(SPARES_SOURCE),$(LANE_RESULTS))
	$(FLOW_LANE) run RUN_SCRIPT=flow/scripts/spares.tcl RUN_LOG_NAME_STEM=6_spares $(LANE_SPARES)
	cp $(LANE_RESULTS)/6_1_fill.sdc $(LANE_RESULTS)/6_final.sdc
	$(FLOW_LANE) do-6_report do-gds

top-spares-stage:
	$(call spares_stage,build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(SPARES_SOURCE),$(TOP_RESULTS))
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/spares.tcl RUN_LOG_NAME_STEM=6_spares $(TOP_SPARES)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(FLOW_TOP) do-6_report do-gds

# Lane abstract
# Each corner's timing view is written in a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
# The typical view serves sign-off, which times every corner.
# LANE_ABSTRACT_STAGE names the lane database that the views come from:
# the routed lane for hand-off, the placed one where CI stops there.
LANE_ABSTRACT_STAGE ?= 6_final
LANE_ABSTRACT_AFTER = $(if $(filter 3_place,$(LANE_ABSTRACT_STAGE)),lane-place,lane-spares)
FLOW_LANE_VIEWS = $(FLOW_LANE) FLOW_VARIANT=$(LANE_VIEWS_VARIANT)
LANE_ABSTRACT_INPUTS = flow/scripts/abstract.tcl flow/scripts/lef_antenna.tcl constraints/rpe_lane.func.sdc

$(FLOW_STAMPS)/lane-abstract.sum: FORCE
	$(call flow_digest,$(LANE_ABSTRACT_INPUTS),$(LANE_ABSTRACT_STAGE))

$(FLOW_STAMPS)/lane-abstract.done: $(FLOW_STAMPS)/lane-abstract.sum $(FLOW_STAMPS)/$(LANE_ABSTRACT_AFTER).done
	$(FLOW_LANE_VIEWS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_DIR=$(abspath $(LANE_VIEWS))
	$(FLOW_LANE_VIEWS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  CORNERS=fast ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_DIR=$(abspath $(LANE_VIEWS))
	$(FLOW_LANE_VIEWS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ \
	  CORNERS=typ ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_DIR=$(abspath $(LANE_VIEWS))
	touch $@

lane-abstract: $(FLOW_STAMPS)/lane-abstract.done

# Top synthesis, with the lane as a block from its views
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/rpe_top.func.sdc flow/common.mk \
                   flow/rpe_top/config.mk $(FLOW_SRAM_VIEWS)

$(FLOW_STAMPS)/top-synth.sum: FORCE $(FLOW_SRAM_VIEWS)
	$(call flow_digest,$(TOP_SYNTH_INPUTS),$(TOP_RTL))

$(FLOW_STAMPS)/top-synth.done: $(FLOW_STAMPS)/top-synth.sum $(FLOW_STAMPS)/lane-abstract.done
	$(FLOW_TOP) do-yosys-canonicalize do-yosys do-1_synth
	$(call flow_cell_count,rpe_top,$(TOP_REPORTS))
	touch $@

top-synth: $(FLOW_STAMPS)/top-synth.done

# Top floorplan, grid and placement, every stage saved
TOP_PLACE_INPUTS = $(FLOW_SETTINGS) flow/rpe_top/config.mk flow/scripts/floorplan_top.tcl flow/scripts/macros_top.tcl \
                   flow/scripts/pins_top.tcl flow/scripts/pdn_top.tcl \
                   flow/scripts/lane_outputs.tcl flow/scripts/eco_site_top.tcl \
                   flow/scripts/release_clusters.tcl flow/scripts/global_place_pre_top.tcl flow/scripts/global_place_top.tcl flow/scripts/wire_rc.tcl

$(FLOW_STAMPS)/top-place.sum: FORCE
	$(call flow_digest,$(TOP_PLACE_INPUTS))

# Placement uses the platform's wire values (see flow/rpe_top/config.mk)
TOP_PLACE_RC = LAYER_PARASITICS_FILE=$(FLOW_PLATFORM)/setRC.tcl

$(FLOW_STAMPS)/top-place.done: $(FLOW_STAMPS)/top-place.sum $(FLOW_STAMPS)/top-synth.done
	$(FLOW_TOP) $(TOP_PLACE_RC) do-floorplan do-place
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/image.tcl RUN_LOG_NAME_STEM=3_image \
	  PLACE_IMAGE=$(abspath build/flow/rpe_top_place.png)
	touch $@

top-place: $(FLOW_STAMPS)/top-place.done

# Top floorplan and grid with the pins, which the flow places only after a
# first placement of the cells
.PHONY: top-floorplan
$(FLOW_STAMPS)/top-floorplan.done: $(FLOW_STAMPS)/top-place.sum $(FLOW_STAMPS)/top-synth.done
	$(FLOW_TOP) $(TOP_PLACE_RC) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop
	touch $@

top-floorplan: $(FLOW_STAMPS)/top-floorplan.done

# Global-route records: congestion map, overflow by layer and pin access
GRT_RECORD_DIR ?= build/records
LANE_LOGS = build/flow/rpe_lane/logs/ihp-sg13g2/rpe_lane/$(FLOW_VARIANT)
TOP_LOGS = build/flow/rpe_top/logs/ihp-sg13g2/rpe_top/$(FLOW_VARIANT)
.PHONY: lane-grt-record top-grt-record
lane-grt-record: lane-grt
	@mkdir -p $(GRT_RECORD_DIR)
	$(FLOW_LANE) run RUN_SCRIPT=flow/scripts/report_grt.tcl RUN_LOG_NAME_STEM=grt_record \
	  GRT_RECORD=$(abspath $(GRT_RECORD_DIR))/rpe_lane_grt
	bash scripts/grt_record.sh rpe_lane $(LANE_LOGS) $(GRT_RECORD_DIR)/rpe_lane_grt

top-grt-record: top-grt
	@mkdir -p $(GRT_RECORD_DIR)
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/report_grt.tcl RUN_LOG_NAME_STEM=grt_record \
	  GRT_RECORD=$(abspath $(GRT_RECORD_DIR))/rpe_top_grt
	bash scripts/grt_record.sh rpe_top $(TOP_LOGS) $(GRT_RECORD_DIR)/rpe_top_grt

# Pictures of the routed levels
.PHONY: lane-final-image top-final-image
lane-final-image: lane-final
	$(FLOW_LANE) run RUN_SCRIPT=flow/scripts/image.tcl RUN_LOG_NAME_STEM=6_image IMAGE_STAGE=6_final \
	  PLACE_IMAGE=$(abspath build/flow/rpe_lane_final.png)

top-final-image: top-final
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/image.tcl RUN_LOG_NAME_STEM=6_image IMAGE_STAGE=6_final \
	  PLACE_IMAGE=$(abspath build/flow/rpe_top_final.png)

# Worst paths of a stage at one corner: make top-paths PATHS_STAGE=4_cts CORNER=slow
PATHS_STAGE ?= 4_cts
CORNER ?= slow
.PHONY: lane-paths top-paths
lane-paths:
	$(FLOW_LANE) run RUN_SCRIPT=flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE)_$(CORNER) \
	  PATHS_STAGE=$(PATHS_STAGE) CORNERS=$(CORNER)
top-paths:
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE)_$(CORNER) \
	  PATHS_STAGE=$(PATHS_STAGE) CORNERS=$(CORNER)

# ECO rounds of the top in the sign-off build. Each round repairs the
# routed database of the round before with sign-off's extraction of it.
# Two timing rounds: buffers that a round adds have only the flow's estimate
# until the next extraction. A third round mends the drivers that carry more
# than their Liberty limits allow on that extraction (eco_electrical.tcl).
# A fourth round puts diodes at the SRAM inputs whose antenna ratio, read
# from the routed wires, is near the limit with no diffusion in reach
# (eco_antenna.tcl); it needs no extraction.
# Sign-off judges the database of the spare-cell stage after the last round.
TOP_SIGNED = $(FLOW_VARIANT)-spares
TOP_SIGNED_RESULTS = build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(TOP_SIGNED)
.PHONY: top-eco-rounds
top-eco-rounds: $(FLOW_STAMPS)/top-eco4.done

$(FLOW_STAMPS)/top-eco1.sum: FORCE
	$(call flow_digest,flow/scripts/eco_timing.tcl)

$(FLOW_STAMPS)/top-eco1.done: $(FLOW_STAMPS)/top-eco1.sum $(FLOW_STAMPS)/top-final.done
	$(MAKE) --no-print-directory top-eco ECO_SOURCE=$(FLOW_VARIANT) FLOW_VARIANT=$(FLOW_VARIANT)-eco1 LANE_VIEWS=$(LANE_VIEWS)
	touch $@

$(FLOW_STAMPS)/top-eco2.done: $(FLOW_STAMPS)/top-eco1.done
	$(MAKE) --no-print-directory top-eco ECO_SOURCE=$(FLOW_VARIANT)-eco1 FLOW_VARIANT=$(FLOW_VARIANT)-eco2 LANE_VIEWS=$(LANE_VIEWS)
	touch $@

$(FLOW_STAMPS)/top-eco3.sum: FORCE
	$(call flow_digest,flow/scripts/eco_electrical.tcl)

$(FLOW_STAMPS)/top-eco3.done: $(FLOW_STAMPS)/top-eco3.sum $(FLOW_STAMPS)/top-eco2.done
	$(MAKE) --no-print-directory top-eco ECO_SOURCE=$(FLOW_VARIANT)-eco2 FLOW_VARIANT=$(FLOW_VARIANT)-eco3 \
	  ECO_SCRIPT=flow/scripts/eco_electrical.tcl LANE_VIEWS=$(LANE_VIEWS)
	touch $@

$(FLOW_STAMPS)/top-eco4.sum: FORCE
	$(call flow_digest,flow/scripts/eco_antenna.tcl flow/scripts/sram_antenna.tcl flow/scripts/gate_antenna.tcl flow/scripts/lef_antenna.tcl,$(ANTENNA_TRIGGER) $(ANTENNA_BLOCK_TRIGGER) $(GATE_ANTENNA_LENGTH))

$(FLOW_STAMPS)/top-eco4.done: $(FLOW_STAMPS)/top-eco4.sum $(FLOW_STAMPS)/top-eco3.done
	$(MAKE) --no-print-directory top-eco ECO_SOURCE=$(FLOW_VARIANT)-eco3 FLOW_VARIANT=$(FLOW_VARIANT)-eco4 \
	  ECO_SCRIPT=flow/scripts/eco_antenna.tcl ECO_SPEF=0 LANE_VIEWS=$(LANE_VIEWS)
	touch $@

# Spares and decap on the last round's database
.PHONY: top-signed
top-signed: $(FLOW_STAMPS)/top-spares.done

$(FLOW_STAMPS)/top-spares.sum: FORCE
	$(call flow_digest,$(SPARES_INPUTS),$(TOP_SPARES))

$(FLOW_STAMPS)/top-spares.done: $(FLOW_STAMPS)/top-spares.sum $(FLOW_STAMPS)/top-eco4.done
	$(MAKE) --no-print-directory top-spares-stage SPARES_SOURCE=$(FLOW_VARIANT)-eco4 FLOW_VARIANT=$(TOP_SIGNED) \
	  LANE_VIEWS=$(LANE_VIEWS)
	touch $@

# Timing ECO on a routed top: make top-eco ECO_SOURCE=VARIANT FLOW_VARIANT=NEW
# Repairs the routed database of ECO_SOURCE with sign-off's extraction of it
# at every corner, routes the changes and writes the final database and GDS
# of NEW. Sign-off's parasitics run writes the extraction first.
ECO_SOURCE ?= base
ECO_FROM = build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(ECO_SOURCE)
ECO_SPEF_RUN = build/signoff-spef-$(ECO_SOURCE)
ECO_SCRIPT ?= flow/scripts/eco_timing.tcl
ECO_SPEF ?= 1
# The antenna round protects SRAM inputs from this ratio on (the rule's
# limit is 200; the margin covers the ratio's rise when the round's routes
# change)
ANTENNA_TRIGGER ?= 180
# A lane input pin's trigger leaves room for the lane's own Metal1 and
# Metal2 below the pin, which its LEF does not give (gate_antenna.tcl), and
# gates are read on nets with at least GATE_ANTENNA_LENGTH um of wire (a
# ratio of 120 at the smallest gate, 0.0975 um2, needs 29 um of wire 0.4
# um wide, twice the default width)
ANTENNA_BLOCK_TRIGGER ?= 120
GATE_ANTENNA_LENGTH ?= 25
.PHONY: top-eco
top-eco:
	if [ "$(ECO_SPEF)" = 1 ]; then \
	  signoff run signoff/rpe_top.toml -D variant=$(ECO_SOURCE) --only parasitics --out $(ECO_SPEF_RUN); fi
	mkdir -p $(TOP_RESULTS)
	cp $(ECO_FROM)/6_final.odb $(TOP_RESULTS)/6_eco_in.odb
	cp $(ECO_FROM)/6_final.sdc $(TOP_RESULTS)/6_eco_in.sdc
	cp $(ECO_FROM)/1_2_yosys.v $(ECO_FROM)/1_2_yosys.sdc $(ECO_FROM)/1_synth.sdc $(TOP_RESULTS)/
	$(FLOW_TOP) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_DIR=$(abspath $(ECO_SPEF_RUN))/parasitics ANTENNA_TRIGGER=$(ANTENNA_TRIGGER) \
	  ANTENNA_BLOCK_TRIGGER=$(ANTENNA_BLOCK_TRIGGER) GATE_ANTENNA_LENGTH=$(GATE_ANTENNA_LENGTH)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(FLOW_TOP) do-6_report do-gds

# Revision B synthesis: the patched RTL with the top's synthesis, in a
# variant of its own (sign-off's files.synth for revision B)
REVB_SYNTH_VARIANT ?= revb-syn
REVB_TOP_RTL = $(patsubst rtl/%,$(REVB_RTL)/%,$(filter-out rtl/rpe_lane%,$(sort $(wildcard rtl/*.v))))
.PHONY: revb-synth
# The lane's views stay those of the build's own variant: the variant named
# here is only the top's (a clean make signoff stopped on the lane views of
# revb-syn, which no run writes)
revb-synth: LANE_VIEWS := $(LANE_VIEWS)
revb-synth: FLOW_VARIANT = $(REVB_SYNTH_VARIANT)
revb-synth: TOP_RTL = $(REVB_TOP_RTL)
revb-synth: revb-rtl $(FLOW_SRAM_VIEWS)
	$(FLOW_TOP) do-yosys-canonicalize do-yosys do-1_synth
	$(call flow_cell_count,rpe_top revision B,$(TOP_REPORTS))

# Revision B ECO on a routed revision A top:
# make revb-eco REVA_VARIANT=VARIANT FLOW_VARIANT=NEW
# Adds the mark logic to the final database of VARIANT, routes it and
# writes the final database and GDS of NEW
REVA_VARIANT ?= base
REVA_RESULTS = build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(REVA_VARIANT)
.PHONY: revb-eco revb-eco-record
revb-eco:
	@test "$(origin FLOW_VARIANT)" = "command line" -a "$(FLOW_VARIANT)" != "$(REVA_VARIANT)" || \
	  { echo "revb-eco: name a new variant with FLOW_VARIANT" >&2; exit 1; }
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.*
	cp $(REVA_RESULTS)/6_final.odb $(TOP_RESULTS)/6_eco_in.odb
	cp $(REVA_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_eco_in.sdc
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/eco_revb.tcl RUN_LOG_NAME_STEM=6_eco_revb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(FLOW_TOP) do-6_report do-gds

# Cells that the ECO added, moved and removed, at most 100 added plus moved
ECO_LIMIT ?= 100
.PHONY: revb-disturbance
revb-disturbance:
	openroad -python -exit -no_splash scripts/eco_disturbance.py \
	  $(REVA_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb --limit $(ECO_LIMIT)

# Record of the ECO: the incremental route's overflow and pin access from
# its log, and the site before and after
revb-eco-record:
	@mkdir -p $(GRT_RECORD_DIR)
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/eco_revb_image.tcl RUN_LOG_NAME_STEM=6_eco_revb_image_after \
	  ECO_IMAGE_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	  ECO_IMAGE=$(abspath $(GRT_RECORD_DIR))/rpe_top_revb_site_after.png
	$(FLOW_TOP) run RUN_SCRIPT=flow/scripts/eco_revb_image.tcl RUN_LOG_NAME_STEM=6_eco_revb_image_before \
	  ECO_IMAGE_ODB=$(abspath $(REVA_RESULTS))/6_final.odb \
	  ECO_IMAGE=$(abspath $(GRT_RECORD_DIR))/rpe_top_revb_site_before.png \
	  ECO_IMAGE_WINDOW="$$(cat $(GRT_RECORD_DIR)/rpe_top_revb_site_after.png.window)"
	bash scripts/eco_record.sh $(TOP_LOGS)/6_eco_revb.log $(GRT_RECORD_DIR)/rpe_top_revb_eco

# Record of a finished make signoff: pictures of the signed lane and top, and
# revision B's ECO record, read from the signed databases with no flow stage
# run again: make release-record GRT_RECORD_DIR=DIR
.PHONY: release-record
release-record:
	@mkdir -p $(GRT_RECORD_DIR)
	$(FLOW_LANE) FLOW_VARIANT=$(LANE_SIGNED) run RUN_SCRIPT=flow/scripts/image.tcl RUN_LOG_NAME_STEM=6_image \
	  IMAGE_STAGE=6_final PLACE_IMAGE=$(abspath $(GRT_RECORD_DIR))/rpe_lane_final.png
	$(FLOW_TOP) FLOW_VARIANT=$(TOP_SIGNED) run RUN_SCRIPT=flow/scripts/image.tcl RUN_LOG_NAME_STEM=6_image \
	  IMAGE_STAGE=6_final PLACE_IMAGE=$(abspath $(GRT_RECORD_DIR))/rpe_top_final.png
	$(MAKE) --no-print-directory revb-eco-record REVA_VARIANT=$(TOP_SIGNED) FLOW_VARIANT=$(TOP_SIGNED)-revb

# Hand-off of both revisions
# Only files of the flow and of sign-off are read, so that a hand-off after
# a finished sign-off runs nothing upstream again
HANDOFF_DIR = build/handoff
HANDOFF_REVISIONS ?= rev_a rev_b
HANDOFF_REVA_VARIANT ?= $(TOP_SIGNED)
HANDOFF_REVB_VARIANT ?= $(TOP_SIGNED)-revb
HANDOFF_REVA_SPEF ?= build/signoff/rpe_top/parasitics
HANDOFF_REVB_SPEF ?= build/signoff/rpe_top_revb/parasitics
HANDOFF_LANE ?= $(LANE_VIEWS)
HANDOFF_CORNERS = slow typ fast
HANDOFF_PVT = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_MODES = func shift
.PHONY: handoff

handoff_variant_rev_a = $(HANDOFF_REVA_VARIANT)
handoff_variant_rev_b = $(HANDOFF_REVB_VARIANT)
handoff_spef_rev_a = $(HANDOFF_REVA_SPEF)
handoff_spef_rev_b = $(HANDOFF_REVB_SPEF)
handoff_results = build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$(handoff_variant_$(1))
handoff_field = $(word $(2),$(subst :, ,$(1)))
handoff_pvt = $(call handoff_field,$(filter $(1):%,$(HANDOFF_PVT)),2)

# Delivered files as file:source, copied or written from the final database
handoff_copies = \
  rpe_top.gds:$(handoff_results)/6_final.gds \
  rpe_top.v:$(handoff_results)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),rpe_top_$(corner).spef:$(handoff_spef_$(1))/$(call handoff_pvt,$(corner)).spef) \
  rpe_lane/rpe_lane.gds:$(HANDOFF_LANE)/6_final.gds \
  rpe_lane/rpe_lane.v:$(HANDOFF_LANE)/6_final.v \
  rpe_lane/rpe_lane.lef:$(HANDOFF_LANE)/rpe_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rpe_lane/rpe_lane_$(corner).lib:$(HANDOFF_LANE)/rpe_lane_$(corner).lib)
handoff_written = \
  rpe_top.lef:$(handoff_results)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),rpe_top_$(corner).lib:$(handoff_results)/6_final.odb) \
  $(foreach mode,$(HANDOFF_MODES),rpe_top.$(mode).sdc:constraints/rpe_top.$(mode).sdc)
handoff_files = $(foreach entry,$(handoff_copies) $(handoff_written),$(HANDOFF_DIR)/$(1)/$(call handoff_field,$(entry),1))

# Stop at a missing input with its name
handoff_inputs = $(sort $(foreach revision,rev_a rev_b,$(call handoff_results,$(revision))/6_final.odb \
  $(foreach entry,$(call handoff_copies,$(revision)),$(call handoff_field,$(entry),2))))
$(handoff_inputs):
	@echo "handoff: $@ is missing. Run the flow and sign-off of that revision first, name other sources with HANDOFF_REVA_VARIANT, HANDOFF_REVB_VARIANT, HANDOFF_REVA_SPEF, HANDOFF_REVB_SPEF or HANDOFF_LANE, or leave the revision out of HANDOFF_REVISIONS" >&2
	@exit 1

# Sources of each revision
# A revision's files are made again when its sources are renamed, even to
# older files. The list is rewritten, and so dated anew, only then.
handoff_sources = $(HANDOFF_DIR)/work/$(1).sources
define handoff_source_list
$(call handoff_sources,$(1)): FORCE
	@mkdir -p $$(@D)
	@echo '$(handoff_variant_$(1)) $(handoff_spef_$(1)) $(HANDOFF_LANE)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach revision,rev_a rev_b,$(eval $(call handoff_source_list,$(revision))))

# Copies
define handoff_copy
$(1): $(2) $(3)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@
endef
$(foreach revision,rev_a rev_b,$(foreach entry,$(call handoff_copies,$(revision)),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/$(call handoff_field,$(entry),1),$(call handoff_field,$(entry),2),$(call handoff_sources,$(revision))))))

# Views written from the final database, a session for each
handoff_session = $(FLOW_TOP) FLOW_VARIANT=$(handoff_variant_$(1)) LANE_VIEWS=$(HANDOFF_LANE) \
  LOG_DIR=$(abspath $(HANDOFF_DIR)/logs/$(1)) run RUN_SCRIPT=flow/scripts/handoff_views.tcl \
  HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_OUTPUT=$(abspath $@)

# The timing views read the functional constraints without port drivers,
# like the lane's, because write_timing_model would add the driver's delay
# to every arc
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/work/rpe_top.func.view.sdc
$(HANDOFF_VIEW_SDC): constraints/rpe_top.func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

define handoff_views
$(HANDOFF_DIR)/$(1)/rpe_top.lef: $(handoff_results)/6_final.odb $(call handoff_sources,$(1)) flow/scripts/handoff_views.tcl flow/scripts/lef_antenna.tcl
	$$(call handoff_session,$(1)) RUN_LOG_NAME_STEM=lef HANDOFF_VIEW=lef

$(HANDOFF_DIR)/$(1)/rpe_top_%.lib: $(handoff_results)/6_final.odb $(HANDOFF_DIR)/$(1)/rpe_top_%.spef \
    $(HANDOFF_LANE)/rpe_lane_%.lib $(HANDOFF_VIEW_SDC) flow/scripts/handoff_views.tcl $(FLOW_SRAM_VIEWS)
	$$(call handoff_session,$(1)) RUN_LOG_NAME_STEM=lib_$$* HANDOFF_VIEW=lib CORNERS=$$* \
	  HANDOFF_SDC=$(HANDOFF_VIEW_SDC)

$(HANDOFF_DIR)/$(1)/rpe_top.%.sdc: $(handoff_results)/6_final.odb constraints/rpe_top.%.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rpe_top_$(corner).spef $(HANDOFF_LANE)/rpe_lane_$(corner).lib) \
    flow/scripts/handoff_views.tcl $(FLOW_SRAM_VIEWS)
	$$(call handoff_session,$(1)) RUN_LOG_NAME_STEM=sdc_$$* HANDOFF_VIEW=sdc CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SDC=constraints/rpe_top.$$*.sdc

$(HANDOFF_DIR)/$(1)/MANIFEST: $(handoff_files) FORCE
	@$$(call handoff_manifest,$(1))
endef
$(foreach revision,rev_a rev_b,$(eval $(call handoff_views,$(revision))))

# Manifest
# The commit is marked dirty when tracked files differ from it.
handoff_manifest = \
  commit=$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo -dirty); \
  { printf '%s  %s  %s  %s  %s\n' file sha256 variant commit source; \
    $(foreach entry,$(handoff_copies) $(handoff_written),\
      printf '%s  %s  %s  %s  %s\n' $(call handoff_field,$(entry),1) \
        $$(sha256sum < $(HANDOFF_DIR)/$(1)/$(call handoff_field,$(entry),1) | cut -d' ' -f1) \
        $(if $(filter rpe_lane/%,$(entry)),$(notdir $(HANDOFF_LANE)),$(handoff_variant_$(1))) \
        $$commit $(call handoff_field,$(entry),2);) \
  } > $@.tmp && mv $@.tmp $@; \
  echo "handoff: $(1) from variant $(handoff_variant_$(1)) at $$commit in $(@D)"

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/MANIFEST)
