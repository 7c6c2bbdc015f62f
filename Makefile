# ===========================================================================
# Makefile : Hymettus-CBF implementation flow
# ===========================================================================

LEVEL       ?= hymettus_cbf
DESIGN      := $(LEVEL)
NUM_THREADS ?= 8
BUILD_DIR   ?= build/$(DESIGN)

include flow/settings.mk

# A derivative level overrides the base's settings with its own
ifneq ($(LEVEL),hymettus_cbf)
include derivative/$(LEVEL)/settings.mk
endif

# TAPS as the level's top sets it, never as a calling make exported it
TAPS := $(shell sed -n 's/.*parameter[^=]*\<TAPS *= *\([0-9][0-9]*\).*/\1/p' $(RTL_TOP) | head -n 1)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

STAMPS   := $(BUILD_DIR)/stamps
LOGS     := $(BUILD_DIR)/logs
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

.PHONY: help synth units floorplan scan pdn place stitch cts clocks route final picture signoff base-signoff level-signoff ci-flow check-floorplan judge-floorplan clean-flow FORCE

help:
	@echo "make synth | units | floorplan | scan | pdn | place | stitch | cts | clocks | route | final"
	@echo "     picture | signoff | ci-flow | check-floorplan | clean-flow"
	@echo "NUM_THREADS=$(NUM_THREADS) TAPS=$(TAPS) BUILD_DIR=$(BUILD_DIR) FLOORPLAN_VARIANT=$(FLOORPLAN_VARIANT)"

# ---------------------------------------------------------------------------
# Stage mechanics
# ---------------------------------------------------------------------------

# A stage's stamp holds a hash of its inputs' content and its settings. It is
# rewritten only when that hash changes, so a stage reruns when what it reads
# changes, whatever the files' dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each tool run is logged, and the log's tail is shown when it fails.
define run
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS := flow/synth.tcl $(RTL_FILES) $(wildcard $(RTL_INCLUDE)/*.svh)
SYNTH_VALUES := $(TAPS) $(DONT_USE_CELLS) $(CLK_PERIOD) $(SLOW_LIB) $(SRAM_SLOW_LIB) $(RTL_FILES)

synth: $(BUILD_DIR)/1_synth.v

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	@test -n "$(TAPS)" || { echo "TAPS not found in $(RTL_TOP)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VALUES))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,1_synth,yosys -c flow/synth.tcl)

# Hierarchical run, for the cell count of each unit
units: $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/reports/synth_units.txt: $(STAMPS)/synth.sha
	$(call run,1_units,env SYNTH_HIERARCHY=1 yosys -c flow/synth.tcl)

# ---------------------------------------------------------------------------
# Floorplan, scan and power grid
# ---------------------------------------------------------------------------

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/1_synth.v
FLOORPLAN_VALUES := $(SDC_FILE) $(CORE_WIDTH) $(CORE_HEIGHT) $(MACRO_HALO) $(MACRO_CHANNEL) $(BANK_GAP) \
  $(CAPTURE_ROWS) $(SWITCH_STRIP) $(CROSSING_WIDTH) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(TAPS) $(DONT_USE_CELLS) $(FLOORPLAN_VARIANT)

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VALUES))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

SCAN_INPUTS := flow/scan.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/2_floorplan.odb

scan: $(BUILD_DIR)/3_scan.odb

$(STAMPS)/scan.sha: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SDC_FILE) $(SCAN_CHAINS))

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sha
	$(call run,3_scan,$(OPENROAD) flow/scan.tcl)

PDN_INPUTS := flow/pdn.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/3_scan.odb

pdn: $(BUILD_DIR)/4_pdn.odb

$(STAMPS)/pdn.sha: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS),$(SDC_FILE))

$(BUILD_DIR)/4_pdn.odb: $(STAMPS)/pdn.sha
	$(call run,4_pdn,$(OPENROAD) flow/pdn.tcl)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_INPUTS := flow/place.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/4_pdn.odb
PLACE_VALUES := $(SDC_FILE) $(PLACE_DENSITY) $(MACRO_HALO) $(SWITCH_STRIP) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

place: $(BUILD_DIR)/5_place.odb

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VALUES))

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.sha
	$(call run,5_place,$(OPENROAD) flow/place.tcl)

# ---------------------------------------------------------------------------
# Scan stitching
# ---------------------------------------------------------------------------

STITCH_INPUTS := flow/stitch.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/5_place.odb

stitch: $(BUILD_DIR)/5_2_stitch.odb

$(STAMPS)/stitch.sha: $(STITCH_INPUTS) FORCE
	$(call stamp,$(STITCH_INPUTS),$(SDC_FILE) $(SCAN_CHAINS) $(DONT_USE_CELLS))

$(BUILD_DIR)/5_2_stitch.odb: $(STAMPS)/stitch.sha
	$(call run,5_2_stitch,$(OPENROAD) flow/stitch.tcl)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Stages from the clock tree on time the slow and the fast corner together.
CORNERED := env CORNERS="$(TIMING_CORNERS)" $(OPENROAD)

CTS_INPUTS := flow/cts.tcl flow/sram_clock.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/5_2_stitch.odb
CTS_VALUES := $(SDC_FILE) $(DONT_USE_CELLS) $(TIMING_CORNERS) $(FAST_LIB) $(SRAM_FAST_LIB) \
  $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(CTS_TREE_OPTIONS) $(CTS_SPLIT_BUFFERS) \
  $(CTS_SPLIT_SINKS_ONLY) $(CTS_SPLIT_WIRE_CAP) $(SRAM_CLOCK_OFFSET) $(PORT_CLOCK_WINDOW) $(HOLD_MARGIN)

cts: $(BUILD_DIR)/5_3_cts.odb

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_VALUES))

$(BUILD_DIR)/5_3_cts.odb: $(STAMPS)/cts.sha
	$(call run,5_3_cts,$(CORNERED) flow/cts.tcl)

# One table a corner, each from a session with that corner alone
CLOCK_STAGE ?= 5_3_cts
CLOCK_TABLES := $(foreach corner,$(TIMING_CORNERS),$(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE)_$(corner).txt)

clocks: $(CLOCK_TABLES)
	@cat $^

# The tables read a stage that exists and build none, so they never start a
# stage whose inputs changed since; they are written again each time.
$(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE)_%.txt: scripts/report_clocks.tcl FORCE
	@test -f $(BUILD_DIR)/$(CLOCK_STAGE).odb || { echo "no $(BUILD_DIR)/$(CLOCK_STAGE).odb"; exit 1; }
	$(call run,clocks_$*,env CORNERS=$* CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) scripts/report_clocks.tcl)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

ROUTE_INPUTS := flow/route.tcl flow/routed.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/5_3_cts.odb
ROUTE_VALUES := $(SDC_FILE) $(DONT_USE_CELLS) $(TIMING_CORNERS) $(HOLD_MARGIN_ROUTE) $(MIN_ROUTING_LAYER) \
  $(MAX_ROUTING_LAYER) $(ADJUST_METAL2) $(ADJUST_METAL3) $(ADJUST_UPPER) $(DROUTE_END_ITER) $(RCX_RULES) \
  $(CAP_SCALE_SLOW) $(CAP_SCALE_FAST)

route: $(BUILD_DIR)/6_2_route.odb

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_VALUES))

$(BUILD_DIR)/6_2_route.odb: $(STAMPS)/route.sha
	$(call run,6_route,$(CORNERED) flow/route.tcl)

# ---------------------------------------------------------------------------
# Finish and sign-off
# ---------------------------------------------------------------------------

FINISH_INPUTS := flow/finish.tcl flow/routed.tcl flow/report_timing.tcl flow/sram_clock.tcl flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/6_2_route.odb
FINISH_VALUES := $(SDC_FILE) $(DONT_USE_CELLS) $(ROUTED_DONT_USE) $(TIMING_CORNERS) $(HOLD_MARGIN) $(FINAL_DRV_MARGIN) $(FINAL_SETUP_MARGIN) $(SRAM_CLOCK_OFFSET_FINAL) $(DROUTE_END_ITER) \
  $(FILL_CELLS) $(RCX_RULES) $(CAP_SCALE_SLOW) $(CAP_SCALE_FAST) $(DRIVE_BUFFER) $(DRIVE_WORST_PINS)

$(STAMPS)/finish.sha: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),$(FINISH_VALUES))

$(BUILD_DIR)/6_1_final.odb: $(STAMPS)/finish.sha
	$(call run,6_1_finish,$(CORNERED) flow/finish.tcl)

# The last repair rounds read the finish stage's extraction in a session of
# their own, then the first round's, and write the final views.
FINAL_INPUTS := flow/repair.tcl flow/routed.tcl flow/report_timing.tcl flow/stream_gds.py flow/setup.tcl $(SDC_FILES) $(BUILD_DIR)/6_1_final.odb
FINAL_VALUES := $(SDC_FILE) $(DONT_USE_CELLS) $(ROUTED_DONT_USE) $(TIMING_CORNERS) $(FINAL_DRV_MARGIN) $(FINAL_SETUP_MARGIN) $(HOLD_MARGIN_FINAL) $(DROUTE_END_ITER) \
  $(FILL_CELLS) $(RCX_RULES) $(CAP_SCALE_SLOW) $(CAP_SCALE_FAST) $(DRIVE_BUFFER) $(DRIVE_WORST_PINS) $(SC_GDS) $(SRAM_GDS)

final: $(BUILD_DIR)/6_final.gds

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_VALUES))

$(BUILD_DIR)/6_final.gds: $(STAMPS)/final.sha
	$(call run,6_1_repair,env REPAIR_STEP=first $(CORNERED) flow/repair.tcl)
	$(call run,6_final,env REPAIR_STEP=second $(CORNERED) flow/repair.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.gds ;

picture: $(BUILD_DIR)/reports/layout.png

$(BUILD_DIR)/reports/layout.png: $(BUILD_DIR)/6_final.gds scripts/layout_picture.py
	$(call run,picture,klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD_DIR)/6_final.gds \
	  -rd png=$@ -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp)

# The release build: the base and both ECO revisions (base-signoff), and
# beside them the derivative at 8 taps (level-signoff of its level), each
# with NUM_THREADS threads. SIGNOFF_ARGS reach the base and its revisions,
# T8_SIGNOFF_ARGS the derivative, so that --record can renew one level's
# rows alone. The target fails if any part does.
T8_SIGNOFF_ARGS ?=

signoff:
	@mkdir -p $(T8_DIR)
	status=0; \
	{ $(MAKE) t8-level-signoff SIGNOFF_ARGS="$(T8_SIGNOFF_ARGS)" > $(T8_DIR)/release.log 2>&1; \
	  echo $$? > $(T8_DIR)/release.status; } & \
	$(MAKE) base-signoff || status=1; \
	wait; tail -n 40 $(T8_DIR)/release.log; \
	[ "$$(cat $(T8_DIR)/release.status)" = 0 ] || { echo "derivative failed, see $(T8_DIR)/release.log"; status=1; }; \
	exit $$status

# Every stage to GDS and the clock tables of the base, then the base's
# whole sign-off run beside both ECO revisions and their sign-off, the
# hand-off views of the base and of the revision with both ECOs, and the
# project's own checks, the rotator products proof of every revision among
# them, which run even when sign-off fails. The target fails
# if any part does. SIGNOFF_ARGS=--record writes the figures of every
# configuration to runs/signoff.csv.
# HANDOFF_DIR is exported, so each revision names its own.
base-signoff: final picture
	$(MAKE) clocks CLOCK_STAGE=6_final
	status=0; \
	{ signoff run signoff/$(DESIGN).toml -D layout=$(BUILD_DIR) -j $(NUM_THREADS) $(SIGNOFF_ARGS) \
	    > $(LOGS)/signoff_base.log 2>&1; echo $$? > $(LOGS)/signoff_base.status; } & \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff BUILD_DIR=$(ECO_HOP_GUARD_DIR) HANDOFF_DIR=$(ECO_HOP_GUARD_DIR)/handoff || status=1; \
	wait; cat $(LOGS)/signoff_base.log; \
	[ "$$(cat $(LOGS)/signoff_base.status)" = 0 ] || status=1; \
	$(MAKE) -k checks check-abstract check-products check-products-selftest || status=1; \
	$(MAKE) -k check-abstract BUILD_DIR=$(ECO_HOP_GUARD_DIR) HANDOFF_DIR=$(ECO_HOP_GUARD_DIR)/handoff || status=1; \
	$(MAKE) check-products BUILD_DIR=$(ECO_ROUNDING_DIR) || status=1; \
	$(MAKE) check-products BUILD_DIR=$(ECO_HOP_GUARD_DIR) || status=1; \
	exit $$status

# One level without ECOs, as the derivative's: every stage to GDS, its
# clock tables, its sign-off run beside its hand-off views, then its own
# checks, the abstract against the flat block and the rotator products.
level-signoff: final picture
	$(MAKE) clocks CLOCK_STAGE=6_final
	status=0; \
	{ signoff run signoff/$(DESIGN).toml -D layout=$(BUILD_DIR) -j $(NUM_THREADS) $(SIGNOFF_ARGS) \
	    > $(LOGS)/signoff.log 2>&1; echo $$? > $(LOGS)/signoff.status; } & \
	$(MAKE) handoff || status=1; \
	wait; cat $(LOGS)/signoff.log; \
	[ "$$(cat $(LOGS)/signoff.status)" = 0 ] || status=1; \
	$(MAKE) -k check-keep xcheck scan-shift check-targets check-format check-abstract check-products || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Each stage stops on its own checks: an SDC name that matches nothing
# (every OpenROAD stage), an illegal macro (floorplan), an open supply pin
# (pdn) and an endpoint without timing (place). The floorplan check follows.
# It reads placed.odb, or the database that CHECK_DB names: on one with
# stitched chains, for example 5_2_stitch.odb or 6_final.odb, it traces the
# chains from port to port.
ci-flow: place check-floorplan

check-floorplan: $(BUILD_DIR)/5_place.odb
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL) " $(LOGS)/check_floorplan.log

# The placed floorplan at global route: overflow at the flow's settings and
# at half capacity by region, and the slack from the tap capture registers
# to the multiplier operands. It reads the placement and builds nothing.
JUDGE_STAGE ?= 5_3_cts

judge-floorplan:
	@test -f $(BUILD_DIR)/$(JUDGE_STAGE).odb || { echo "no $(BUILD_DIR)/$(JUDGE_STAGE).odb"; exit 1; }
	$(call run,judge_$(JUDGE_STAGE)_flow,env JUDGE_STAGE=$(JUDGE_STAGE) JUDGE_CAPACITY=flow $(OPENROAD) scripts/report_floorplan_route.tcl)
	$(call run,judge_$(JUDGE_STAGE)_half,env JUDGE_STAGE=$(JUDGE_STAGE) JUDGE_CAPACITY=half $(OPENROAD) scripts/report_floorplan_route.tcl)
	@cat $(BUILD_DIR)/reports/judge/judge_$(JUDGE_STAGE)_flow.txt $(BUILD_DIR)/reports/judge/judge_$(JUDGE_STAGE)_half.txt

clean-flow:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Own checks and the landing checks
# ---------------------------------------------------------------------------

include flow/checks.mk
include flow/ci.mk
include flow/eco_bench.mk
include flow/eco.mk
include flow/equiv.mk
include flow/handoff.mk
include flow/derivative.mk
include flow/power.mk
