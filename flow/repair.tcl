# ===========================================================================
# repair.tcl : last repair on the final extraction, and final views
# ===========================================================================

# The stage runs in two sessions. REPAIR_STEP=first repairs on the finish
# stage's extraction and writes 6_1_repair with its own extraction;
# REPAIR_STEP=second repairs setup and hold again on that extraction by
# sizing and pin swaps, then fills and writes the final views. Extraction
# follows the database's writing in each, since extraction in the router's
# session drops the router's patches, and the next session reads both.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1

set step $::env(REPAIR_STEP)
if {$step ni {first second}} {
  error "REPAIR_STEP is '$step', not first or second"
}
set state $build/6_1_repair.state

if {$step eq "first"} {
  load_extracted 6_1_final
} else {
  load_extracted 6_1_repair
}
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ROUTED_DONT_USE)]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# First round, on the finish stage's extraction
# ---------------------------------------------------------------------------

# The finish stage routes what its repair changed, which can leave new long
# nets over their limits. This round reads the finish stage's extraction,
# made in a session of its own. Hold is repaired to a margin, since the
# reroute below and sign-off's own extraction move it by some picoseconds.
# Setup is repaired here too, because the finish stage judges the buffers
# that its own repair adds on estimated wires: on the derivative, fanout
# buffers of one drive strength on the scan enable tree read -0.553 ns at
# the FFT clock gates once routed and extracted.
if {$step eq "first"} {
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
  write_checkpoint 6_1_repair
  set channel [open $state w]
  puts $channel [list $changed_cells $violations]
  close $channel
  extract_corners 6_1_repair
  exit
}

# ---------------------------------------------------------------------------
# Second round, on the first round's extraction
# ---------------------------------------------------------------------------

# The first round's buffers and their nets are timed without wires
# (EST-0027), so its setup repair can't see what they cost: on the
# derivative in 1.1's run 18, a fanout buffer sg13g2_buf_2 that split a
# scan enable net of nine loads drove 0.24 pF once routed, and the FFT
# clock gates' SCE read -0.042 ns on the final extraction. This round sees
# them extracted and repairs setup by sizing and pin swaps only, which add
# no net, then hold to its margin again.
set channel [open $state r]
lassign [read $channel] first_cells violations
close $channel
set resized [eco_round 6_1_repair {
  repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_FINAL) \
    -skip_buffer_removal -skip_gate_cloning
  list
}]
puts "repair rounds: $first_cells cells changed in the first, $resized in the second"
if {$resized} {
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
