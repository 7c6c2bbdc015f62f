# ===========================================================================
# checks.mk : project checks beside sign-off
# ===========================================================================

# The checks judge what the flow has built and build nothing themselves, so
# a missing netlist, database or report fails its check.

CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 2
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

export CHECK_DIR CHECK_THREADS

.PHONY: checks check-keep check-keep-netlist xcheck scan-shift check-targets check-format check-selftest

checks: check-keep xcheck scan-shift check-targets check-format check-selftest

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The kept guard and sticky registers in the synthesized netlist, and in the
# final netlist once it exists. The OpenROAD log stays in CHECK_DIR.
keep_check = KEEP_NETLIST=$(1) $(CHECK_OPENROAD) scripts/check_netlist_keep.tcl > $(CHECK_DIR)/$(2).log 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|check-keep)" $(CHECK_DIR)/$(2).log || tail -n 20 $(CHECK_DIR)/$(2).log; \
  [ $$status -eq 0 ]

check-keep:
	@mkdir -p $(CHECK_DIR)
	@$(call keep_check,$(BUILD_DIR)/1_synth.v,check_keep_synth)
	@if [ -f $(BUILD_DIR)/6_final.v ]; then $(call keep_check,$(BUILD_DIR)/6_final.v,check_keep_final); \
	  else echo "check-keep: no $(BUILD_DIR)/6_final.v yet"; fi

# One netlist named by KEEP_NETLIST, for the self-test
check-keep-netlist:
	@mkdir -p $(CHECK_DIR)
	@$(call keep_check,$(KEEP_NETLIST),check_keep_given)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

xcheck:
	@XCHECK_NETLIST=$(BUILD_DIR)/1_synth.v bash scripts/xcheck.sh

scan-shift:
	@bash scripts/scan_shift.sh

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

check-targets:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_OPENROAD) scripts/check_targets.tcl > $(CHECK_DIR)/check_targets.log 2>&1; \
	  status=$$?; grep -q "^check-targets:" $(CHECK_DIR)/check_targets.log || tail -n 20 $(CHECK_DIR)/check_targets.log; \
	  sed -n '/^check-targets:/,$$p' $(CHECK_DIR)/check_targets.log; exit $$status

# Setup slack of the output format stage, kept for the rounding change
check-format:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_OPENROAD) scripts/report_format_stage.tcl > $(CHECK_DIR)/check_format.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) format" $(CHECK_DIR)/check_format.log || tail -n 20 $(CHECK_DIR)/check_format.log; \
	  exit $$status

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Each check above must fail on a copy of its input with one fault put in.
# SELFTEST_CASES picks the cases (keep xcheck scan targets format grid abstract).
check-selftest:
	@bash scripts/selftest_checks.sh
