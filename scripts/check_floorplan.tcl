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

# Chains: 16, chains 0 to 14 holding the clk flops, balanced in length,
# and chain 15 the reg_clk flops, none ending on the first stage of a
# synchronizer. Before stitching the item holds the flow's setting and the
# ports and flops that the stitch stage splits; flow/stitch.tcl gives every
# chain but the last to clk and the last to reg_clk. Once the chains are
# stitched, each is traced from its scan_in port to its scan_out port.
set chain_target 16

proc port_index {name prefix} {
  if {[regexp "^${prefix}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
    return $index
  }
  return -1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a flop's clock pin, through buffers, inverters and
# clock gates; empty where the path has any other cell
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set output [driver_of $net]
    if {$output eq ""} {
      return ""
    }
    set cell [$output getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_* -
      sg13g2_inv_*   { set net [[$cell findITerm A] getNet] }
      default        { return "" }
    }
  }
  return ""
}

# Scan ports by index
set scan_inputs  [dict create]
set scan_outputs [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match scan_in* $name]} {
    dict set scan_inputs [port_index $name scan_in] $term
  } elseif {[string match scan_out* $name]} {
    dict set scan_outputs [port_index $name scan_out] $term
  }
}
set expected_indices {}
for {set index 0} {$index < $chain_target} {incr index} {
  lappend expected_indices $index
}
set ports_right [expr {[lsort -integer [dict keys $scan_inputs]] eq $expected_indices &&
                       [lsort -integer [dict keys $scan_outputs]] eq $expected_indices}]
verdict [expr {$::env(SCAN_CHAINS) == $chain_target && $ports_right}] "16 scan chains set" \
  "setting $::env(SCAN_CHAINS), [dict size $scan_inputs] scan_in and [dict size $scan_outputs] scan_out ports"

# Scan flops by clock domain
set scan_domain [dict create]
set domain_flops [dict create clk 0 reg_clk 0]
set other_domain {}
set stitched 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  if {[$scan_data getNet] ne "NULL"} {
    set stitched 1
  }
  set source [clock_source $inst]
  dict set scan_domain $inst $source
  if {[dict exists $domain_flops $source]} {
    dict incr domain_flops $source
  } else {
    lappend other_domain "[$inst getName] from '$source'"
  }
}
dict for {index term} $scan_inputs {
  if {[$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]]} {
    set stitched 1
  }
}

# The next stop of a scan path: scan data pins and scan_out ports on a net,
# through buffers and delay cells
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# The flops of chain index in shift order, or an error text
proc trace_chain {index} {
  global scan_inputs
  if {![dict exists $scan_inputs $index] || [[dict get $scan_inputs $index] getNet] eq "NULL"} {
    return [list error "no scan_in\[$index\] net"]
  }
  set net [[dict get $scan_inputs $index] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      return [list error "chain $index has [llength $next] successors after [llength $flops] flops"]
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$index\]"} {
        return [list error "chain $index ends at $next"]
      }
      return [list flops $flops]
    }
    if {[dict exists $seen $next]} {
      return [list error "chain $index loops at [$next getName]"]
    }
    dict set seen $next 1
    lappend flops $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list error "chain $index ends at the open output of [$next getName]"]
    }
  }
}

set clk_flops     [dict get $domain_flops clk]
set reg_clk_flops [dict get $domain_flops reg_clk]
set clk_chains    [expr {$::env(SCAN_CHAINS) - 1}]
if {!$stitched} {
  set shortest [expr {$clk_chains > 0 ? $clk_flops / $clk_chains : 0}]
  set longest  [expr {$clk_chains > 0 ? ($clk_flops + $clk_chains - 1) / $clk_chains : 0}]
  verdict [expr {$clk_chains == $chain_target - 1 && ![llength $other_domain] &&
                 $shortest > 0 && $reg_clk_flops > 0}] \
    "chains 0-14 on clk, 15 on reg_clk" \
    [format "planned: %d clk chains of %d to %d flops, 1 reg_clk chain of %d flops%s" \
      $clk_chains $shortest $longest $reg_clk_flops \
      [expr {[llength $other_domain] ? "; other clocks: [join [lrange $other_domain 0 4] {; }]" : ""}]]
} else {
  set problems {}
  set lengths  {}
  set traced   [dict create]
  set domains  {}
  set ends     {}
  for {set index 0} {$index < $chain_target} {incr index} {
    lassign [trace_chain $index] kind value
    if {$kind eq "error"} {
      lappend problems $value
      lappend lengths 0
      continue
    }
    lappend lengths [llength $value]
    set wanted [expr {$index < $chain_target - 1 ? "clk" : "reg_clk"}]
    set wrong 0
    foreach inst $value {
      dict incr traced $inst
      if {[dict get $scan_domain $inst] ne $wanted} {
        incr wrong
      }
    }
    if {$wrong} {
      lappend problems "chain $index holds flops of another clock than $wanted ($wrong)"
    }
    if {![llength $value]} {
      lappend problems "chain $index is empty"
    } elseif {[string match {*.stage1$*} [[lindex $value end] getName]]} {
      lappend problems "chain $index ends on synchronizer stage [[lindex $value end] getName]"
    }
  }
  set twice 0
  dict for {inst count} $traced {
    if {$count > 1} {
      incr twice
    }
  }
  set missing [expr {[dict size $scan_domain] - [dict size $traced]}]
  if {$twice || $missing} {
    lappend problems "$missing scan flops in no chain, $twice in more than one"
  }
  set clk_lengths [lrange $lengths 0 end-1]
  if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    lappend problems "clk chains not balanced"
  }
  verdict [expr {![llength $problems] && $::env(SCAN_CHAINS) == $chain_target}] \
    "chains 0-14 on clk, 15 on reg_clk" \
    [format "traced: clk chains of %d to %d flops, reg_clk chain of %d flops%s" \
      [tcl::mathfunc::min {*}$clk_lengths] [tcl::mathfunc::max {*}$clk_lengths] [lindex $lengths end] \
      [expr {[llength $problems] ? "; [join [lrange $problems 0 4] {; }]" : ""}]]
}

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "floorplan checks passed"
