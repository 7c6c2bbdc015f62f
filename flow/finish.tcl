# ===========================================================================
# finish.tcl : repair on the route extraction, and fill
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
load_extracted 6_2_route
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ROUTED_DONT_USE)]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------

# The route stage's extraction is read with each corner's capacitance, as
# sign-off reads it. Slew and capacitance are still repaired to 70% of their
# limits, since the repair's own rerouting lengthens some nets (at 80% a run
# kept 8 pins over at slow). The global-route estimate reads fast-corner
# hold up to 0.09 ns better than extraction, so the last hold misses are
# repaired here too. The SRAM clock lead, set on the placement estimate by
# the tree stage, is tuned again on extraction (flow/sram_clock.tcl).
source [file join [file dirname [info script]] sram_clock.tcl]

eco_round 6_2_route {
  report_sram_offsets "route stage's extraction"
  set lost_taps [retune_sram_branches_extracted $::env(SRAM_CLOCK_OFFSET_FINAL)]
  repair_design -slew_margin $::env(FINAL_DRV_MARGIN) -cap_margin $::env(FINAL_DRV_MARGIN)
  buffer_drivers_over_limits $::env(DRIVE_BUFFER)
  repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set lost_taps
}

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]

# ---------------------------------------------------------------------------
# Fill and checkpoint
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_checkpoint 6_1_final

# ---------------------------------------------------------------------------
# Extraction and report
# ---------------------------------------------------------------------------

# The repair stage reads this extraction.
extract_corners 6_1_final
write_report 6_1_final $build/reports/finish.txt $violations $antennas
