# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================

set build  $::env(BUILD_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
read_db $placed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc verdict {pass item detail} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%s %-34s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Starting utilization is measured on the netlist that enters placement,
# which is the power grid checkpoint, scan flops included.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/4_pdn.odb
set cells 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set cells [expr {$cells + [area [$inst getMaster]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cells / $core_area}]
verdict [expr {abs($utilization - 46.0) <= 1.0}] \
  "starting utilization 46 +-1 %" [format "%.2f %% (outline %s by %s um)" $utilization $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] "aspect 1.5 +-1 %, east-west long" \
  [format "%.4f (%.2f by %.2f um)" $aspect [microns [$core dx]] [microns [$core dy]]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set macros {}
set logic  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend logic $inst
  }
}

# The side of a macro that holds its signal pins, after orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach {found x y} [$iterm getAvgXY] break
    if {!$found} continue
    set distances [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sums $side
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Free distance in front of a side, up to the core edge, and the macro met
set opposite {north south south north east west west east}
proc facing {inst side} {
  global macros core
  set box [$inst getBBox]
  switch $side {
    north { set gap [expr {[$core yMax] - [$box yMax]}] }
    south { set gap [expr {[$box yMin] - [$core yMin]}] }
    east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    west  { set gap [expr {[$box xMin] - [$core xMin]}] }
  }
  set neighbour ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    switch $side {
      north { set overlap [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
              set distance [expr {[$other_box yMin] - [$box yMax]}] }
      south { set overlap [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
              set distance [expr {[$box yMin] - [$other_box yMax]}] }
      east  { set overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
              set distance [expr {[$other_box xMin] - [$box xMax]}] }
      west  { set overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
              set distance [expr {[$box xMin] - [$other_box xMax]}] }
    }
    if {$overlap && $distance >= 0 && $distance < $gap} {
      set gap $distance
      set neighbour $other
    }
  }
  return [list $gap $neighbour]
}

set macro_count [llength $macros]
verdict [expr {$macro_count == $::env(TAPS) + 6}] "macro count TAPS + 6" \
  "$macro_count macros, TAPS $::env(TAPS)"

# A macro's pins face a channel of at least 60 um. A macro met within two
# channels' width must face back, so that the pair shares the channel.
set channel_limit 60.0
set narrowest 1e9
set wrong {}
foreach inst $macros {
  set side [pin_side $inst]
  lassign [facing $inst $side] gap neighbour
  set gap [microns $gap]
  set narrowest [expr {min($narrowest, $gap)}]
  if {$gap < $channel_limit} {
    lappend wrong "[$inst getName] [$inst getOrient] pins $side face [format %.1f $gap] um"
  } elseif {$neighbour ne "" && $gap <= 2 * $::env(MACRO_CHANNEL) &&
            [pin_side $neighbour] ne [dict get $opposite $side]} {
    lappend wrong "[$inst getName] [$inst getOrient] faces the back of [$neighbour getName]"
  }
}
verdict [expr {![llength $wrong]}] "macro pins face their channel" \
  [expr {[llength $wrong] ? [join $wrong "; "] : "$macro_count macros"}]
verdict [expr {$narrowest >= $channel_limit && $::env(MACRO_CHANNEL) >= $channel_limit}] \
  "channels at least 60 um" [format "narrowest %.1f um (setting %s)" $narrowest $::env(MACRO_CHANNEL)]

# Keep-out: no standard cell within 20 um of a macro
set keep_out 1e9
set closest ""
foreach inst $logic {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set dx [expr {max(0, max([$macro_box xMin] - [$box xMax], [$box xMin] - [$macro_box xMax]))}]
    set dy [expr {max(0, max([$macro_box yMin] - [$box yMax], [$box yMin] - [$macro_box yMax]))}]
    set distance [microns [expr {max($dx, $dy)}]]
    if {$distance < $keep_out} {
      set keep_out $distance
      set closest "[$inst getName] by [$macro getName]"
    }
  }
}
verdict [expr {[llength $logic] && $keep_out >= 20.0 && $::env(MACRO_HALO) >= 20}] "macro keep-out at least 20 um" \
  [format "%d placed cells, closest %.2f um, %s (setting %s)" [llength $logic] $keep_out $closest \
  $::env(MACRO_HALO)]

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
}
verdict [expr {![llength $illegal]}] "macros fixed inside the core" [join $illegal "; "]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set sides {
  ddc_*  west
  out_*  east
  dl_in* north
  *      south
}
set misplaced {}
set counts {north 0 south 0 east 0 west 0}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} break
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set distances [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict incr counts $side
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
}
verdict [expr {![llength $misplaced]}] "pin sides as planned" \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : $counts}]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set top_level [$top_layer getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend high "[$net getName] on TopMetal2"
        }
      }
    }
  }
}
set level [$block getMaxRoutingLayer]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && $level == $top_level && ![llength $high]}] \
  "signals on Metal1 to Metal5" \
  "setting $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), database level $level [join [lrange $high 0 4] {; }]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain] && $scan_flops > 0}] "every flop a scan flop" \
  "$scan_flops scan flops, [llength $plain] plain"

# A chain runs from a scan_in port to a scan data pin. Before stitching no
# scan_in port reaches one, and the item is skipped.
set chains 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} continue
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr chains
      break
    }
  }
}
if {$chains == 0} {
  puts [format "SKIP %-34s %s" "$::env(SCAN_CHAINS) scan chains" "no chain stitched yet"]
} else {
  verdict [expr {$chains == 16 && $::env(SCAN_CHAINS) == 16}] "16 scan chains" \
    "$chains chains (setting $::env(SCAN_CHAINS))"
}

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "floorplan checks passed"
