# ===========================================================================
# power.mk : workload power estimate, split by part, enable registers
# ===========================================================================

# The estimate simulates the bench's workload on a checkpoint's own netlist
# and reads power at typical, on global-route parasitics for 5_3_cts and on
# the extraction for a routed checkpoint. The split and the register list
# read sign-off's power table and activity of the level's last run.
ESTIMATE_CHECKPOINT ?= 5_3_cts
SIGNOFF_POWER_DIR   ?= build/signoff/$(DESIGN)
TYPICAL_LIB         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYPICAL_LIB    := $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-estimate power-split enable-registers tree-trial

power-estimate:
	ESTIMATE_DIR=$(BUILD_DIR)/estimate scripts/power_estimate.sh $(BUILD_DIR) $(ESTIMATE_CHECKPOINT)

power-split:
	@mkdir -p $(BUILD_DIR)/reports
	python3 scripts/power_split.py --power $(SIGNOFF_POWER_DIR)/power/instances.tsv \
	  --database $(BUILD_DIR)/6_final.odb --clock-tree $(BUILD_DIR)/reports/clock_tree.tsv \
	  --report $(BUILD_DIR)/reports/power_split.rst --summary $(BUILD_DIR)/reports/power_split.json

enable-registers: power-split
	python3 scripts/enable_registers.py --netlist $(BUILD_DIR)/6_final.v \
	  --liberty $(TYPICAL_LIB) --macro-liberty $(SRAM_TYPICAL_LIB) \
	  --activity $(SIGNOFF_POWER_DIR)/activity/activity.tcl \
	  --clock-tree $(BUILD_DIR)/reports/clock_tree.tsv \
	  --power $(SIGNOFF_POWER_DIR)/power/instances.tsv \
	  --rtl $(RTL_INCLUDE) --top $(DESIGN) \
	  --report $(BUILD_DIR)/reports/enable_registers.rst --summary $(BUILD_DIR)/reports/enable_registers.json

# Cells, levels and timing at global route, before repair, of the tree stage
tree-trial: $(BUILD_DIR)/5_3_cts.odb
	$(call run,tree_trial,env TRIAL_REPORT=$(BUILD_DIR)/reports/tree_trial.txt $(CORNERED) scripts/tree_trial.tcl)
