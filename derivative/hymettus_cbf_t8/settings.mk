# ===========================================================================
# settings.mk : flow settings of the derivative at 8 taps
# ===========================================================================

# Read after flow/settings.mk. Only what differs from the base is set here.

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The patched copy that scripts/derivative_apply.sh writes
DERIVATIVE_SOURCE := $(BUILD_DIR)/source
RTL_FILES         := $(sort $(wildcard $(DERIVATIVE_SOURCE)/rtl/*.sv))
RTL_INCLUDE       := $(DERIVATIVE_SOURCE)/rtl
RTL_TOP           := $(DERIVATIVE_SOURCE)/rtl/$(DESIGN).sv

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The base's ports, clocks and budgets
SDC_FILE  := constraints/hymettus_cbf_func.sdc
SDC_FILES := $(SDC_FILE) constraints/hymettus_cbf_common.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline from the first synthesis at 8 taps: 817,322 um2 of cells, 167,520
# of scan growth (11,541 flops) and 692,839 of macros, divided by 0.46 on a
# 1.5:1 core, then rounded to whole sites and rows (46.1% utilization)
CORE_WIDTH  := 2336.16
CORE_HEIGHT := 1557.36

# Gap between the two bank columns, so that channels A and B drain straight
# into the multiplier band
BANK_GAP    := 120

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Small cells at the leaves, where six sinks and 50 um of wire leave
# sg13g2_buf_4 within the slew limit, sg13g2_buf_8 in the tree and
# sg13g2_buf_16 at each net's root only. A dummy load costs as much as a
# leaf, so the tree builder adds none.
CTS_TREE_OPTIONS     := -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
CTS_SPLIT_BUFFERS    := sg13g2_buf_4 0.040 sg13g2_buf_8 0.080 sg13g2_buf_16
CTS_SPLIT_SINKS_ONLY := 1

# SRAM clock lead, read again on this tree. The tree stage's target of
# 0.85 ns on the placement estimate read 0.80 ns on the route stage's
# extraction (registers 0.34 ns earlier there, the SRAM branches 0.29 ns
# earlier), and after the finish stage's retune to 0.75 ns the leads lay
# between 0.56 and 0.85 ns at slow on the routed database. Both targets
# stay at the base's values.
SRAM_CLOCK_OFFSET       := 0.85
SRAM_CLOCK_OFFSET_FINAL := 0.75

# ---------------------------------------------------------------------------
# Repair on the routed database
# ---------------------------------------------------------------------------

# The finish stage's repair put sg13g2_buf_1 fanout buffers on the scan
# enable tree, each driving eight to twelve clock gate and flop pins over
# 0.20 to 0.23 pF of routed wire, and the FFT clock gates' scan enable then
# missed setup by up to 0.553 ns once extracted. The smallest buffer of the
# routed repairs is therefore sg13g2_buf_2.
ROUTED_DONT_USE := sg13g2_buf_1

# A read-data net of tap bank 2 stayed 0.4 fF over the SRAM's 64 fF at slow
# in a trial build, below what the violator list reports.
DRIVE_WORST_PINS := 1

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The calling make exports the base's folders, so this level sets its own.
# The checks' benches of the copy instantiate hymettus_cbf_t8.
HANDOFF_DIR   := $(BUILD_DIR)/handoff
CHECK_DIR     := $(BUILD_DIR)/checks
XCHECK_RTL    := $(DERIVATIVE_SOURCE)/rtl
XCHECK_BENCH  := $(DERIVATIVE_SOURCE)/tests/xcheck/xcheck_tb.sv
SCAN_BENCH    := $(DERIVATIVE_SOURCE)/tests/scan/scan_shift_tb.sv

export XCHECK_RTL XCHECK_BENCH SCAN_BENCH
