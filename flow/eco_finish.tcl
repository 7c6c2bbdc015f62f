# ===========================================================================
# eco_finish.tcl : repair, fill and final views of an ECO
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
load_checkpoint 6_1_eco
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set prefix eco_$::env(ECO_REVISION)

# ---------------------------------------------------------------------------
# Repair on the edit stage's extraction
# ---------------------------------------------------------------------------

# Setup is repaired too, since a change can lengthen the path that it sits
# on. Hold is repaired only where it fails, so that the round adds no cells
# away from the change.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

set changed_cells [eco_round 6_1_eco {
  repair_design -slew_margin $::env(FINAL_DRV_MARGIN) -cap_margin $::env(FINAL_DRV_MARGIN)
  buffer_drivers_over_limits $::env(DRIVE_BUFFER)
  repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold
  list
}]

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
write_report $build/reports/final.txt $violations $antennas

# Cells against the start, fill left out on both sides
set start {}
set channel [open $build/reports/eco_start_cells.txt r]
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+)$} $line -> name master x y]} continue
  dict set start $name [list $master $x $y]
}
close $channel

set added 0
set resized 0
set moved 0
set placed 0
set final {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} continue
  set name [$inst getName]
  dict set final $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] old_master x y
  if {$old_master ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $start {
  if {[lindex $entry 0] ni $::env(FILL_CELLS)} {
    incr placed
  }
  if {![dict exists $final $name]} {
    incr removed
  }
}

set report [open $build/reports/final.txt a]
puts $report ""
puts $report [format "%-28s %10d" "start cells, no fill" $placed]
puts $report [format "%-28s %10d" "cells added" $added]
puts $report [format "%-28s %10d" "cells removed" $removed]
puts $report [format "%-28s %10d" "cells resized" $resized]
puts $report [format "%-28s %10d" "cells moved" $moved]
close $report
puts "$prefix: $added cells added, $removed removed, $resized resized, $moved moved of $placed"
