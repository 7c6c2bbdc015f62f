# ===========================================================================
# handoff.mk : hand-off views for chip integration
# ===========================================================================

# The views are built from the final database of BUILD_DIR and build no
# stage themselves, so a missing database fails them.

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= $(NUM_THREADS)
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_INPUTS   = 6_final.odb 6_final.gds 6_final.v
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

TYP_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Capacitance of each corner against the kit's extraction rules
HANDOFF_RC_SCALES = slow $(CAP_SCALE_SLOW) typ 1.0 fast $(CAP_SCALE_FAST)

export HANDOFF_DIR HANDOFF_RC_SCALES TYP_LIB SRAM_TYP_LIB

.PHONY: handoff handoff-models check-abstract

# Each session is logged in HANDOFF_DIR, with its time and peak memory.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(1): running, log in $(HANDOFF_LOGS)/$(1).log"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(HANDOFF_LOGS)/$(1).time $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1).time
endef

# A clock transition other than the measured one, in ns, for clk and
# reg_clk at that corner (for example CLOCK_TRANSITION_slow = 0.40)
CLOCK_TRANSITION_slow ?=
CLOCK_TRANSITION_typ  ?=
CLOCK_TRANSITION_fast ?=

# The input transitions of a corner are measured in a session before its
# model's, since OpenSTA keeps a driving cell once set.
define handoff_model
$(call handoff_run,handoff_$(1)_transitions,env CORNERS=$(1) HANDOFF_STEP=transitions NUM_THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)
$(call handoff_run,handoff_$(1),env CORNERS=$(1) HANDOFF_STEP=model CLOCK_TRANSITION=$(CLOCK_TRANSITION_$(1)) \
  NUM_THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)
endef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# One session writes the abstract, the parasitics, the netlist, the GDS and
# the SDC of each mode, and one session a corner each timing model.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $(BUILD_DIR)/$$file || { echo "handoff: no $(BUILD_DIR)/$$file"; exit 1; }; done
	$(call handoff_run,handoff,env NUM_THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff.tcl)
	$(call handoff_model,slow)
	$(call handoff_model,typ)
	$(call handoff_model,fast)
	@ls -l $(HANDOFF_DIR) | grep -v '^total'

# The timing models alone, from the views of an earlier make handoff
handoff-models:
	@for file in $(BUILD_DIR)/6_final.odb $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/work/$(DESIGN)_func_model.sdc; do \
	  test -f $$file || { echo "handoff-models: no $$file"; exit 1; }; done
	$(call handoff_model,slow)
	$(call handoff_model,typ)
	$(call handoff_model,fast)

# ---------------------------------------------------------------------------
# Abstract against the flat block
# ---------------------------------------------------------------------------

# Port slacks of the block's LEF and Liberty views in a wrapper, against
# those of the flat final netlist, at each corner of ABSTRACT_CORNERS, each
# side in a session of its own. ABSTRACT_LIB_slow (typ, fast) names another
# model for that corner.
ABSTRACT_CORNERS   ?= slow typ fast
ABSTRACT_TOLERANCE ?= 0.020
ABSTRACT_CHECK_DIR ?= $(HANDOFF_DIR)/check

abstract_lib = $(or $(ABSTRACT_LIB_$(1)),$(HANDOFF_DIR)/$(DESIGN)_$(1).lib)

abstract_side = { env CORNERS=$(1) ABSTRACT_SIDE=$(2) ABSTRACT_DIR=$(ABSTRACT_CHECK_DIR) \
  ABSTRACT_LIB=$(call abstract_lib,$(1)) ABSTRACT_TOLERANCE=$(ABSTRACT_TOLERANCE) NUM_THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_OPENROAD) scripts/check_abstract.tcl > $(ABSTRACT_CHECK_DIR)/$(2)_$(1).log 2>&1; result=$$?; \
  grep -E "^(PASS|FAIL|check-abstract|group) |^  " $(ABSTRACT_CHECK_DIR)/$(2)_$(1).log \
  || { tail -n 20 $(ABSTRACT_CHECK_DIR)/$(2)_$(1).log; echo "FAIL abstract $(1): $(2) session ended without a verdict"; result=1; }; \
  [ $$result -eq 0 ]; }

check-abstract:
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	@status=0; \
	$(foreach corner,$(ABSTRACT_CORNERS),{ $(call abstract_side,$(corner),flat) && $(call abstract_side,$(corner),model); } || status=1;) \
	exit $$status
