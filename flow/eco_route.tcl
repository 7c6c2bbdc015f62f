# ===========================================================================
# eco_route.tcl : placement and rerouting of changed cells
# ===========================================================================

# Snapshot of every cell's master and place, which the proc changed of
# flow/routed.tcl reads to tell changed cells apart
proc take_snapshot {} {
  set ::before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Legalizes the changed cells with every other cell locked, removes the
# wires of each net on a changed cell and of the nets in EXTRA, and routes
# them again with antenna repair. Returns the number of changed cells.
# global_route -start_incremental must precede the edits.
proc route_changes {extra report_name} {
  global block build
  set locked {}
  foreach inst [$block getInsts] {
    if {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  set cells 0
  foreach inst [$block getInsts] {
    if {![changed $inst]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net $extra {
    dict set nets $net 1
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$report_name: $cells cells added, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  if {!$cells && ![dict size $nets]} {
    return 0
  }

  detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
    -output_drc $build/reports/${report_name}_drc.rpt
  set antennas [check_antennas]
  for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
      -output_drc $build/reports/${report_name}_drc.rpt
    set antennas [check_antennas -report_file $build/reports/${report_name}_antennas.rpt]
  }
  return $cells
}
