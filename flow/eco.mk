# ===========================================================================
# eco.mk : ECO revisions on the routed database
# ===========================================================================

ECO_BASE_DIR      ?= $(BUILD_DIR)
ECO_ROUNDING_DIR  ?= build/eco_rounding
ECO_HOP_GUARD_DIR ?= build/eco_hop_guard

# Registers whose next state the change alters, besides those that the
# generator finds by simulation
ECO_REGISTERS_rounding  := u_slot_switch.out_data
ECO_REGISTERS_hop_guard := u_slot_switch.entry_select u_control_registers.access_rdata[1]

ECO_LIBERTY := $(SLOW_LIB) $(SRAM_SLOW_LIB)

.PHONY: eco-rounding eco-hop_guard signoff-eco check-frozen-grid

# ---------------------------------------------------------------------------
# One revision
# ---------------------------------------------------------------------------

# eco_revision NAME, FOLDER, START FOLDER, NETLIST THAT THE START HOLDS,
# PATCH CHAIN
define eco_revision

$(2)/%: LOGS := $(2)/logs
$(2)/%: STAMPS := $(2)/stamps

eco-$(1): $(2)/6_final.gds

# Patched copy of the sources, with a design file that leads sign-off into
# it. Cases and the model stay in the root, since no patch touches them.
$(2)/stamps/source.sha: scripts/eco_apply.sh scripts/move_design_paths.py $(foreach step,$(5),eco/$(step)/$(step).patch) $(RTL_FILES) FORCE
	$$(call stamp,scripts/eco_apply.sh scripts/move_design_paths.py $(foreach step,$(5),eco/$(step)/$(step).patch) $(RTL_FILES),$(1))

$(2)/design.json: $(2)/stamps/source.sha
	bash scripts/eco_apply.sh $(1) $(2)/source
	python3 scripts/move_design_paths.py $(2)/source/design.json $(2)/source $$@

# Synthesis of the copy with the flow's script and settings
$(2)/stamps/synth.sha: flow/synth.tcl $(2)/design.json FORCE
	$$(call stamp,flow/synth.tcl $(2)/design.json $$(wildcard $(2)/source/rtl/*),$(SYNTH_VALUES))

$(2)/1_synth.v: $(2)/stamps/synth.sha
	$$(call run,1_synth,env BUILD_DIR=$(2) RTL_FILES="$$(sort $$(wildcard $(2)/source/rtl/*.sv))" \
	  RTL_INCLUDE=$(2)/source/rtl yosys -c flow/synth.tcl)

# Edit script: the changed cones of the new netlist
$(2)/stamps/edits.sha: flow/eco_patch.py $(2)/1_synth.v $(4) $(ECO_BASE_DIR)/1_synth.v $(3)/6_final.v FORCE
	$$(call stamp,flow/eco_patch.py $(2)/1_synth.v $(4) $(ECO_BASE_DIR)/1_synth.v $(3)/6_final.v,$(ECO_REGISTERS_$(1)))

$(2)/eco_edits.tcl: $(2)/stamps/edits.sha
	$$(call run,eco_patch,python3 flow/eco_patch.py --revision $(1) --names $(ECO_BASE_DIR)/1_synth.v \
	  --before $(4) --after $(2)/1_synth.v --start $(3)/6_final.v --liberty $(ECO_LIBERTY) \
	  --registers $(ECO_REGISTERS_$(1)) --out $$@)

# Edits, placement and incremental routing on the start's database
$(2)/stamps/eco.sha: flow/eco.tcl flow/eco_route.tcl flow/routed.tcl flow/setup.tcl $(SDC_FILES) $(2)/eco_edits.tcl $(3)/6_final.odb FORCE
	$$(call stamp,flow/eco.tcl flow/eco_route.tcl flow/routed.tcl flow/setup.tcl $(SDC_FILES) $(2)/eco_edits.tcl $(3)/6_final.odb,$(ROUTE_VALUES) $(SCAN_CHAINS))

$(2)/6_1_eco.odb: $(2)/stamps/eco.sha
	$$(call run,6_1_eco,env BUILD_DIR=$(2) ECO_START=$(3) ECO_REVISION=$(1) ECO_EDITS=$(2)/eco_edits.tcl \
	  $(CORNERED) flow/eco.tcl)

# Repair, fill and final views
$(2)/stamps/final.sha: flow/eco_finish.tcl flow/routed.tcl flow/report_timing.tcl flow/stream_gds.py flow/setup.tcl $(SDC_FILES) $(2)/6_1_eco.odb FORCE
	$$(call stamp,flow/eco_finish.tcl flow/routed.tcl flow/report_timing.tcl flow/stream_gds.py flow/setup.tcl $(SDC_FILES) $(2)/6_1_eco.odb,$(FINAL_VALUES) $(FINAL_SETUP_MARGIN))

$(2)/6_final.gds: $(2)/stamps/final.sha
	$$(call run,6_final,env BUILD_DIR=$(2) ECO_REVISION=$(1) $(CORNERED) flow/eco_finish.tcl)

$(2)/6_final.odb $(2)/6_final.v: $(2)/6_final.gds ;

endef

$(eval $(call eco_revision,rounding,$(ECO_ROUNDING_DIR),$(ECO_BASE_DIR),$(ECO_BASE_DIR)/1_synth.v,rounding))
$(eval $(call eco_revision,hop_guard,$(ECO_HOP_GUARD_DIR),$(ECO_ROUNDING_DIR),$(ECO_ROUNDING_DIR)/1_synth.v,rounding hop_guard))

# ---------------------------------------------------------------------------
# Sign-off and checks
# ---------------------------------------------------------------------------

# The rounding revision is signed off for function, logic, timing and its
# goals while the hop guard is built on it. Placement is run for the die
# area that the goals judge. The revision with both ECOs gets the whole run.
# Each has its own output folder, and the target fails if either does.
signoff-eco: eco-rounding
	@mkdir -p $(ECO_ROUNDING_DIR)/logs
	status=0; \
	{ signoff run signoff/$(DESIGN)_rounding.toml -D layout=$(ECO_ROUNDING_DIR) -D start=$(ECO_BASE_DIR) \
	    --only function,logic,timing,placement,goals --out build/signoff/$(DESIGN)_rounding -j $(NUM_THREADS) $(SIGNOFF_ARGS) \
	    > $(ECO_ROUNDING_DIR)/logs/signoff.log 2>&1; echo $$? > $(ECO_ROUNDING_DIR)/logs/signoff.status; } & \
	$(MAKE) eco-hop_guard || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -D layout=$(ECO_HOP_GUARD_DIR) -D start=$(ECO_ROUNDING_DIR) \
	  --out build/signoff/$(DESIGN)_eco -j $(NUM_THREADS) $(SIGNOFF_ARGS) || status=$$?; \
	wait; cat $(ECO_ROUNDING_DIR)/logs/signoff.log; \
	[ "$$(cat $(ECO_ROUNDING_DIR)/logs/signoff.status)" = 0 ] || status=1; \
	$(MAKE) -k check-frozen-grid || status=1; exit $$status

# Macros and power grid of each revision against its start
frozen_grid = FROZEN_START=$(1)/6_final.odb FROZEN_FINAL=$(2)/6_final.odb \
  $(CHECK_OPENROAD) scripts/check_frozen_grid.tcl > $(CHECK_DIR)/$(3).log 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|check-frozen-grid)" $(CHECK_DIR)/$(3).log || tail -n 20 $(CHECK_DIR)/$(3).log; \
  [ $$status -eq 0 ]

check-frozen-grid:
	@mkdir -p $(CHECK_DIR)
	@$(call frozen_grid,$(ECO_BASE_DIR),$(ECO_ROUNDING_DIR),check_frozen_grid_rounding)
	@$(call frozen_grid,$(ECO_ROUNDING_DIR),$(ECO_HOP_GUARD_DIR),check_frozen_grid_hop_guard)
