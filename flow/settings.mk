# ===========================================================================
# settings.mk : kit files and flow settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM          := RM_IHPSG13_1P_256x32_c2_bm_bist

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SC_GDS        := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM).gds

# The platform's list. The RTL instantiates its clock gate itself, so the
# tools never pick one.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

RTL_FILES    := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE  := rtl
RTL_TOP      := rtl/$(DESIGN).sv
CLK_PERIOD   := 7.1428

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The stages read the functional SDC, which sources the common one. The
# sign-off modes' own files are left out, so that a new mode rebuilds no stage.
SDC_FILE     := constraints/$(DESIGN)_func.sdc
SDC_FILES    := $(SDC_FILE) constraints/$(DESIGN)_common.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline reserved at RTL freeze (46% starting utilization, 1.5:1)
CORE_WIDTH       := 2230.08
CORE_HEIGHT      := 1485.54
MACRO_HALO       := 20
MACRO_CHANNEL    := 80
BANK_GAP         := 20
CAPTURE_ROWS     := 3
SWITCH_STRIP     := 83
CROSSING_WIDTH   := 220

# Macro arrangement, planned or edge_rows
FLOORPLAN_VARIANT ?= planned

MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

SCAN_CHAINS  := 16

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_DENSITY := 0.60

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

CTS_CLUSTER_SIZE     := 6
CTS_CLUSTER_DIAMETER := 50
CTS_BUFFER_DISTANCE  := 200

# Extra options of the tree builder, and the buffers that split a net with
# more loads than a leaf may have (flow/cts.tcl). The base leaves the choice
# of cells and dummy loads to the tool, and splits with sg13g2_buf_16,
# counting every load of a net.
CTS_TREE_OPTIONS     :=
CTS_SPLIT_BUFFERS    := sg13g2_buf_16
CTS_SPLIT_SINKS_ONLY := 0
CTS_SPLIT_WIRE_CAP   := 0.000145

# Registers on clk port paths are brought within this much of the registers'
# mean clock arrival (ns); sign-off allows 0.3 ns.
PORT_CLOCK_WINDOW    := 0.15

# SRAM clock pins lead the registers' mean arrival by this much (ns) after
# the tree, placement estimate. Routing took 0.1 to 0.3 ns of the lead in
# the first full pass (0.75 set, 0.46 to 0.81 measured on extraction), so
# the target lies above the middle of the plan's 0.5 to 1.0 ns.
SRAM_CLOCK_OFFSET    := 0.85

# The finish stage tunes the lead again on the route stage's extraction, to
# the middle of the plan's window: the tree stage's placement estimate reads
# the registers' tree about 0.55 ns slower than extraction, and the SRAM
# branches, mostly repeaters, much less so.
SRAM_CLOCK_OFFSET_FINAL := 0.75

TIMING_CORNERS       := slow fast
HOLD_MARGIN          := 0.05

# Repair on the routed design: slew and capacitance to (100 - margin)% of
# their limits, and setup to this slack (ns), for sign-off's wider RC corners.
FINAL_DRV_MARGIN     := 30
FINAL_SETUP_MARGIN   := 0.1

# Buffer put beside a driver that has no larger size and still breaks a
# limit after repair_design
DRIVE_BUFFER         := sg13g2_buf_4

# With 1, that buffer also goes to the worst pin of each limit check when
# its slack is negative, which the violator list leaves out below about
# 1 fF (flow/routed.tcl). The base's and the ECO revisions' results stand
# without it.
DRIVE_WORST_PINS     := 0

# Cells that the repairs on the routed database may not use besides
# DONT_USE_CELLS. Those repairs time a net that they create without wires
# (EST-0027), so they take the smallest buffer that meets a limit.
ROUTED_DONT_USE      :=

# Extracted parasitics read fast-corner hold up to 0.04 ns worse than the
# global-route estimate that the route stage repairs against.
HOLD_MARGIN_ROUTE    := 0.1

# The last repair's hold margin (ns). The finish stage's reroute took 4 ps
# of fast-corner hold in run 13, and sign-off is held to 20 ps.
HOLD_MARGIN_FINAL    := 0.04

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global-route capacity kept back per layer
ADJUST_METAL2   := 0.65
ADJUST_METAL3   := 0.5
ADJUST_UPPER    := 0.15

DROUTE_END_ITER := 30
RCX_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules

# Sign-off's scale of the extracted capacitance at each corner
CAP_SCALE_SLOW  := 1.12
CAP_SCALE_FAST  := 0.88

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Plain fill only: decap cells beside some cells break Metal1 spacing.
FILL_CELLS      := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export DESIGN BUILD_DIR NUM_THREADS TAPS PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF \
  SLOW_LIB SRAM_SLOW_LIB DONT_USE_CELLS RTL_FILES RTL_INCLUDE CLK_PERIOD SDC_FILE \
  CORE_WIDTH CORE_HEIGHT MACRO_HALO MACRO_CHANNEL BANK_GAP CAPTURE_ROWS SWITCH_STRIP \
  CROSSING_WIDTH FLOORPLAN_VARIANT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS PLACE_DENSITY \
  FAST_LIB SRAM_FAST_LIB SC_GDS SRAM_GDS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE \
  CTS_TREE_OPTIONS CTS_SPLIT_BUFFERS CTS_SPLIT_SINKS_ONLY CTS_SPLIT_WIRE_CAP \
  SRAM_CLOCK_OFFSET SRAM_CLOCK_OFFSET_FINAL PORT_CLOCK_WINDOW HOLD_MARGIN FINAL_DRV_MARGIN FINAL_SETUP_MARGIN HOLD_MARGIN_ROUTE HOLD_MARGIN_FINAL ADJUST_METAL2 ADJUST_METAL3 ADJUST_UPPER DROUTE_END_ITER RCX_RULES \
  FILL_CELLS

export CAP_SCALE_SLOW CAP_SCALE_FAST DRIVE_BUFFER DRIVE_WORST_PINS ROUTED_DONT_USE
