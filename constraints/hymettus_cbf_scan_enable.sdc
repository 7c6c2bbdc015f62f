# ===========================================================================
# hymettus_cbf_scan_enable.sdc : scan enable tree timed at speed
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Functional periods, so that the enable tree closes at speed within the
# budget of the common constraints. Shifting at 25 MHz only relaxes it.
create_clock -name clk     -period 7.1428 [get_ports clk]
create_clock -name reg_clk -period 40.0   [get_ports reg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The scan enable stays free, so that its tree to the scan flops and the
# clock gates is timed. The func mode holds it low and scan_shift high.

# Test mode takes every flop reset straight from the reset pins, as in shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hymettus_cbf_common.sdc]
