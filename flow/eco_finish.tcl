# ===========================================================================
# eco_finish.tcl : repair, fill and final views of an ECO
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
# The edit stage's extraction is read before the SDC, as in finish.tcl, so
# that the port budgets' reference register is picked on it.
load_extracted 6_1_eco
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

# Scan enable tree of the start, as the edit stage listed it
set tree_cells {}
set tree_loads {}
set channel [open $build/reports/scan_enable_tree.txt r]
foreach line [split [read $channel] \n] {
  set fields [split $line " "]
  switch -glob -- [lindex $fields 0] {
    cell    { dict set tree_cells [lindex $fields 1] [lrange $fields 2 end] }
    net     { dict set tree_loads [lindex $fields 1] [lrange $fields 2 end] }
    #*      -
    ""      {}
    default { error "scan_enable_tree.txt: unreadable line $line" }
  }
}
close $channel
if {![dict size $tree_cells] || ![dict size $tree_loads]} {
  error "scan_enable_tree.txt lists no tree"
}

# The resizer leaves the tree's cells and nets alone while they are
# dont_touch. Routing follows with the nets open again, because the
# database refuses an antenna diode on a dont_touch net.
proc hold_tree {flag} {
  global block tree_cells tree_loads
  foreach name [dict keys $tree_loads] {
    [$block findNet $name] setDoNotTouch $flag
  }
  foreach name [dict keys $tree_cells] {
    [$block findInst $name] setDoNotTouch $flag
  }
}

set changed_cells [eco_round 6_1_eco {
  hold_tree 1
  repair_design -slew_margin $::env(FINAL_DRV_MARGIN) -cap_margin $::env(FINAL_DRV_MARGIN)
  buffer_drivers_over_limits $::env(DRIVE_BUFFER)
  repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold
  hold_tree 0
  list
}]

# Every cell of the tree keeps its master and place, and every net its
# loads.
set faults {}
dict for {name entry} $tree_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name removed"
    continue
  }
  set found [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {$found ne $entry} {
    lappend faults "$name is $found, was $entry"
  }
}
dict for {name pins} $tree_loads {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "net $name removed"
    continue
  }
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [[$inst findITerm [file tail $pin]] getNet] ne $net} {
      lappend faults "$pin left $name"
    }
  }
}
if {[llength $faults]} {
  error "scan enable tree changed by the repair: [join $faults {, }]"
}
puts "$prefix: scan enable tree of [dict size $tree_cells] cells and [dict size $tree_loads] nets unchanged"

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

# Worst slew of the enable tree at slow, new buffers included
set scenes [list [sta::find_scene slow]]
set slew_worst 0.0
set slew_pin ""
set nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        [[$inst findITerm X] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm X] getNet]
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "scan enable pin $name is not in the timing graph"
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {![string is double -strict $slew]} {
          error "slew of $name reads $slew"
        }
        if {$slew > $slew_worst} {
          set slew_worst $slew
          set slew_pin $name
        }
      }
    }
  }
}
if {$slew_pin eq ""} {
  error "no slew read on the scan enable tree"
}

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
puts $report ""
puts $report [format "%-28s %10.3f  %s" "scan enable slew, slow ns" $slew_worst $slew_pin]
close $report
puts "$prefix: $added cells added, $removed removed, $resized resized, $moved moved of $placed"
