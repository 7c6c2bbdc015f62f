# ===========================================================================
# hymettus_cbf_func.sdc : functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 7.1428 [get_ports clk]
create_clock -name reg_clk -period 40.0   [get_ports reg_clk]

# scan_en and test_mode stay free in this mode, so that shift and reset
# bypass paths are timed and repaired by the flow.

source [file join [file dirname [info script]] hymettus_cbf_common.sdc]
