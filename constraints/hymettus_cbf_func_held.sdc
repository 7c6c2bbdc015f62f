# ===========================================================================
# hymettus_cbf_func_held.sdc : functional mode as signed off
# ===========================================================================

# The functional constraints of hymettus_cbf_func.sdc with the test pins held
# as a system holds them. The flow reads hymettus_cbf_func.sdc, which leaves
# them free, so that shift and reset bypass paths are repaired too.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 7.1428 [get_ports clk]
create_clock -name reg_clk -period 40.0   [get_ports reg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# A system holds the scan enable low, so every flop captures its function.
set_case_analysis 0 [get_ports scan_en]

# A system holds test mode low, so flop resets come from the reset
# synchronizers only.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hymettus_cbf_common.sdc]
