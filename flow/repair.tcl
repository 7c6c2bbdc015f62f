# ===========================================================================
# repair.tcl : last repair on the final extraction, and final views
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
load_extracted 6_1_final
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ROUTED_DONT_USE)]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Repair on the final extraction
# ---------------------------------------------------------------------------

# The finish stage routes what its repair changed, which can leave new long
# nets over their limits. This round reads the finish stage's extraction,
# made in a session of its own, since extraction in the router's session
# drops the router's patches. Hold is repaired to a margin, since the
# reroute below and sign-off's own extraction move it by some picoseconds.
# Setup is repaired here too, because the finish stage judges the buffers
# that its own repair adds on estimated wires: on the derivative, fanout
# buffers of one drive strength on the scan enable tree read -0.553 ns at
# the FFT clock gates once routed and extracted.
remove_fillers

set changed_cells [eco_round 6_1_final {
  repair_design -slew_margin $::env(FINAL_DRV_MARGIN) -cap_margin $::env(FINAL_DRV_MARGIN)
  buffer_drivers_over_limits $::env(DRIVE_BUFFER)
  repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_FINAL)
  list
}]

# The router runs only when a cell changed.
set violations "not run"
if {$changed_cells} {
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas]

# ---------------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_views 6_final

# ---------------------------------------------------------------------------
# Extraction and report
# ---------------------------------------------------------------------------

extract_corners 6_final
write_report 6_final $build/reports/final.txt $violations $antennas
