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

# The round's buffers and their nets are timed without wires (EST-0027),
# so its own setup repair can't see what they cost: on the derivative in
# 1.1's run 18, a fanout buffer sg13g2_buf_2 that split a scan enable net
# of nine loads drove 0.24 pF once routed, and the FFT clock gates' SCE read
# -0.042 ns on the final extraction. When the round changed cells, a second
# round reads the round's own extraction, repairs setup by sizing and pin
# swaps only, which add no net, then hold to its margin again, and routes
# what changed.
set violations "not run"
if {$changed_cells} {
  set violations [drt::detailed_route_num_drvs]
  extract_corners 6_1_repair
  set resized [eco_round 6_1_repair {
    repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_FINAL) \
      -skip_buffer_removal -skip_gate_cloning
    list
  }]
  puts "second repair round on 6_1_repair: $resized cells changed"
  if {$resized} {
    set violations [drt::detailed_route_num_drvs]
  }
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
