# ===========================================================================
# route.tcl : global routing, antenna repair and detailed routing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_checkpoint 5_3_cts
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---------------------------------------------------------------------------
# Tracks and layers
# ---------------------------------------------------------------------------

# The floorplan lays Metal1 to Metal5 on the cells' own grid. The platform's
# grid misses it and costs the router a third more time, so it is checked.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set x_pitch [lindex [$grid getGridPatternX 0] 2]
  set y_pitch [lindex [$grid getGridPatternY 0] 2]
  if {$x_pitch != 480 || $y_pitch != 420} {
    error "$layer tracks have pitches $x_pitch and $y_pitch, not 480 and 420 nm"
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows the detailed router most, so it keeps the most room.
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error on any overflow.
file delete $build/reports/route_congestion.rpt
global_route -verbose -congestion_report_file $build/reports/route_congestion.rpt

# ---------------------------------------------------------------------------
# Antennas and repair
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Repair against global-route parasitics, after the diodes, which load the
# nets, then route what moved. A second hold round takes up what the
# legalization and rerouting of the first took back.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  if {$round == 0} {
    # Routed wires load the long nets more than the placement estimate did.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_ROUTE)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/route_congestion.rpt
}

estimate_parasitics -global_routing
write_checkpoint 6_1_groute

proc slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%8.3f %10.3f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

proc timing_table {title} {
  set lines [list "$title" [format "%-22s %8s %10s" check "WNS ns" "TNS ns"] \
    [format "%-22s %s" "setup, slow" [slack slow max]]]
  foreach corner $::env(CORNERS) {
    lappend lines [format "%-22s %s" "hold, $corner" [slack $corner min]]
  }
  return [join $lines \n]
}

set global_timing [timing_table "Global route, global-route parasitics"]
puts $global_timing

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
  -output_drc $build/reports/route_drc.rpt
set violations [drt::detailed_route_num_drvs]

# A diode round reroutes only the nets that it touches.
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
for {set round 0} {$antennas && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
    -output_drc $build/reports/route_drc.rpt
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
}

write_checkpoint 6_2_route

# ---------------------------------------------------------------------------
# Extraction and reports
# ---------------------------------------------------------------------------

# Extraction comes after the checkpoint, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_2_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_2_route.spef
}

set cell_area 0.0
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set report [open $build/reports/route_timing.txt w]
puts $report "# Generated by flow/route.tcl"
puts $report $global_timing
puts $report ""
puts $report [timing_table "Detailed route, extracted parasitics"]
puts $report ""
puts $report [format "%-22s %8d" "router violations" $violations]
puts $report [format "%-22s %8d" "antenna violations" $antennas]
puts $report [format "%-22s %8d" "instances" [llength [$block getInsts]]]
puts $report [format "%-22s %8.2f" "utilization %" \
  [expr {100 * $cell_area / (double([$core dx]) * [$core dy])}]]
close $report
