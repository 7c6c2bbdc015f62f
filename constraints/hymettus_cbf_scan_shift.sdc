# ===========================================================================
# hymettus_cbf_scan_shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester shifts both domains at 25 MHz.
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Test mode takes every flop reset straight from the reset pins.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hymettus_cbf_common.sdc]
