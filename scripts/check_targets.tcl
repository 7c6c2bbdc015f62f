# ===========================================================================
# check_targets.tcl : block targets that sign-off does not measure
# ===========================================================================

set build $::env(BUILD_DIR)
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set start_path   [setting TARGETS_START_DB $build/4_pdn.odb]
set final_path   [setting TARGETS_FINAL_DB $build/6_final.odb]
set plan_report  [setting TARGETS_FLOORPLAN_REPORT $build/reports/floorplan.txt]
set chain_report [setting TARGETS_CHAIN_LIST $build/reports/scan_chains.txt]
set clock_reports [setting TARGETS_CLOCK_REPORTS \
  "$build/reports/clocks_6_final_slow.txt $build/reports/clocks_6_final_fast.txt"]
set halo         [setting MACRO_HALO 20]
set strip_width  [setting SWITCH_STRIP 83]

set rows {}
proc verdict {item target measured result} {
  global rows
  lappend rows [list $item $target $measured $result]
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block box} {
  return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

# Fill and decap cells are left out of every cell area.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]] ||
                [string match *decap* [$master getName]]}]
}

# The layer of a special wire box, a via at its top layer
proc box_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

# Standard-cell and macro area of a block
proc cell_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {![is_filler $master]} {
      set cells [expr {$cells + $size}]
    }
  }
  return [list $cells $macros]
}

set start ""
if {[file exists $start_path]} {
  set start [load $start_path]
}
set final ""
if {[file exists $final_path]} {
  set final [load $final_path]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Starting utilization counts cells, scan flops included, and macros on the
# netlist that enters placement, over the core area.
set item   "starting utilization"
set target "46 +-1 %"
if {$start eq ""} {
  verdict $item $target "no $start_path" FAIL
} elseif {![file exists $plan_report]} {
  verdict $item $target "no $plan_report" FAIL
} else {
  lassign [cell_areas $start] cells macros
  set utilization [expr {100.0 * ($cells + $macros) / [area $start [$start getCoreArea]]}]
  set planned "none"
  set channel [open $plan_report r]
  foreach line [split [read $channel] \n] {
    regexp {^utilization with scan %\s+([0-9.]+)} $line -> planned
  }
  close $channel
  set measured [format "%.2f %% on [file tail $start_path], floorplan report %s %%" $utilization $planned]
  verdict $item $target $measured [expr {abs($utilization - 46.0) <= 1.0 && $planned ne "none" ? "PASS" : "FAIL"}]
}

set item   "aspect, east-west long"
set target "1.5 +-1 %"
if {$final eq ""} {
  verdict $item $target "no $final_path" FAIL
} else {
  set core [$final getCoreArea]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set measured [format "%.4f, core %.2f by %.2f um" $aspect [microns $final [$core dx]] [microns $final [$core dy]]]
  verdict $item $target $measured [expr {abs($aspect / 1.5 - 1.0) <= 0.01 ? "PASS" : "FAIL"}]
}

set item   "final utilization"
set target "report"
if {$final eq ""} {
  verdict $item $target "no $final_path" FAIL
} else {
  lassign [cell_areas $final] cells macros
  set utilization [expr {100.0 * ($cells + $macros) / [area $final [$final getCoreArea]]}]
  verdict $item $target [format "%.2f %%, cells %.0f um2, macros %.0f um2" $utilization $cells $macros] REPORT
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set item   "signal layers"
set target "Metal1 to Metal5"
if {$final eq ""} {
  verdict $item $target "no $final_path" FAIL
} else {
  set tech  [[$final getDataBase] getTech]
  set limit [[$tech findLayer Metal5] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set routed 0
  set highest 0
  set above {}
  foreach net [$final getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          lappend layers [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend layers [box_layer $box]
      }
    }
    foreach layer [lsort -unique $layers] {
      set level [$layer getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $limit} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  foreach term [$final getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above "port [$term getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set top_name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
  if {$routed == 0} {
    verdict $item $target "no signal net is routed" FAIL
  } elseif {[llength $above]} {
    verdict $item $target "[llength $above] above Metal5: [join [lrange $above 0 2] {, }]" FAIL
  } else {
    verdict $item $target "$routed routed nets, highest layer $top_name" PASS
  }
}

set item   "supply straps"
set target "TopMetal1 and Metal5"
if {$final eq ""} {
  verdict $item $target "no $final_path" FAIL
} else {
  set problems {}
  set counts {}
  foreach name {VDD VSS} {
    set net [$final findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no net $name"
      continue
    }
    set straps [dict create TopMetal1 0 Metal5 0]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [[$box getTechLayer] getName]
        if {[dict exists $straps $layer]} {
          dict incr straps $layer
        }
      }
    }
    dict for {layer count} $straps {
      if {$count == 0} {
        lappend problems "$name has no strap on $layer"
      }
    }
    set pins 0
    set term [$final findBTerm $name]
    if {$term ne "NULL"} {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            incr pins
          }
        }
      }
    }
    if {$pins == 0} {
      lappend problems "$name has no pin on TopMetal1"
    }
    lappend counts "$name [dict get $straps TopMetal1] and [dict get $straps Metal5] straps, $pins pins"
  }
  if {[llength $problems]} {
    verdict $item $target [join $problems ", "] FAIL
  } else {
    verdict $item $target [join $counts ", "] PASS
  }
}

# TopMetal2 belongs to the chip: no wire, via or pin of the block reaches it.
set item   "TopMetal2"
set target "unused"
if {$final eq ""} {
  verdict $item $target "no $final_path" FAIL
} else {
  set shapes {}
  foreach net [$final getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[box_layer $box] getName] eq "TopMetal2"} {
          lappend shapes [$net getName]
        }
      }
    }
  }
  foreach term [$final getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend shapes "port [$term getName]"
        }
      }
    }
  }
  if {[llength $shapes]} {
    verdict $item $target "[llength $shapes] shapes, on [join [lrange [lsort -unique $shapes] 0 3] {, }]" FAIL
  } else {
    verdict $item $target "no shape" PASS
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through the tree and the clock gates.
# Results are kept by net, since a net before the tree has every flop on it.
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {![dict exists $clock_ports $name]} {
    dict set clock_ports $name [trace_clock $net]
  }
  return [dict get $clock_ports $name]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set output [driver $net]
    if {$output eq ""} {
      return "none"
    }
    set inst [$output getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set input CLK }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set input A }
      default        { return "logic" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "none"
}

# Flops of one chain, from its scan input through buffers to a scan output
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend next [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    if {[llength $next] == 0} {
      return [list $flops "breaks after [llength $flops] flops"]
    }
    if {[llength $next] > 1} {
      return [list $flops "branches to [llength $next] loads after [llength $flops] flops"]
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$index\]"} {
        return [list $flops "ends at $next"]
      }
      return [list $flops ""]
    }
    if {[llength $flops] > 100000} {
      return [list $flops "loops"]
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return [list $flops "breaks after [llength $flops] flops"]
}

set item   "scan chains"
set target "16, 0-14 clk, 15 reg_clk"
if {$final eq ""} {
  verdict $item $target "no $final_path" FAIL
} elseif {![file exists $chain_report]} {
  verdict $item $target "no $chain_report" FAIL
} else {

  # The first table of the chain list: a header naming chain and length,
  # then one row a chain
  set listed [dict create]
  set channel [open $chain_report r]
  set columns {}
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string match #* [lindex $fields 0]]} {
      if {[dict size $listed]} break
      continue
    }
    if {![string is integer [lindex $fields 0]]} {
      set columns $fields
      continue
    }
    set chain_column  [expr {max(0, [lsearch $columns chain])}]
    set length_column [expr {[lsearch $columns length] >= 0 ? [lsearch $columns length] : 1}]
    dict set listed [lindex $fields $chain_column] [lindex $fields $length_column]
  }
  close $channel

  set problems {}
  set lengths {}
  set scan_flops 0
  foreach inst [$final getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set chained 0
  for {set index 0} {$index < 16} {incr index} {
    if {[$final findBTerm "scan_in\[$index\]"] eq "NULL" || [$final findBTerm "scan_out\[$index\]"] eq "NULL"} {
      lappend problems "no scan port of chain $index"
      continue
    }
    lassign [trace_chain $final $index] flops fault
    set length [llength $flops]
    incr chained $length
    lappend lengths $length
    if {$fault ne ""} {
      lappend problems "chain $index $fault"
      continue
    }
    if {![dict exists $listed $index]} {
      lappend problems "chain $index not in the chain list"
    } elseif {[dict get $listed $index] != $length} {
      lappend problems "chain $index has $length flops, listed [dict get $listed $index]"
    }
    set domain [expr {$index < 15 ? "clk" : "reg_clk"}]
    set foreign 0
    foreach flop $flops {
      if {[clock_port [[$flop findITerm CLK] getNet]] ne $domain} {
        incr foreign
      }
    }
    if {$foreign} {
      lappend problems "chain $index holds $foreign flops not on $domain"
    }
  }
  if {[dict size $listed] != 16} {
    lappend problems "chain list has [dict size $listed] chains"
  }
  if {$chained != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops chained"
  }
  if {[llength $problems]} {
    verdict $item $target [join [lrange $problems 0 3] ", "] FAIL
  } else {
    verdict $item $target "16 traced, $chained flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" PASS
  }
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Skew and insertion delay are reported from the tables of
# scripts/report_clocks.tcl, one a corner. An SRAM offset is its clock pin's
# arrival less the registers' mean arrival, so early is negative; every macro
# must lie in the window at the slow corner, where the plan sets it, and the
# fast corner is reported. The lines read are:
#   clk      slow   11072   2.355   2.557   2.909   0.554     0.352    12    -0.609
#   SRAM slow   u_map_store.map_0.macro   -0.712 ns
set table_rows {}
set sram_rows  {}
set missing    {}
set unread     {}
foreach path $clock_reports {
  if {![file exists $path]} {
    lappend missing $path
    continue
  }
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match "clock *" $line]} continue
    set number {[-+]?[0-9]*\.?[0-9]+}
    if {[regexp "^SRAM\\s+(\\S+)\\s+(\\S+)\\s+($number) ns$" $line -> corner name value]} {
      lappend sram_rows [list $corner $name $value]
    } elseif {[llength $line] == 10 && [string is integer [lindex $line 2]]} {
      lappend table_rows $line
    } else {
      lappend unread "$path: $line"
    }
  }
  close $channel
}

foreach item {"clock skew" "insertion delay"} {
  if {[llength $missing]} {
    verdict $item report "no [join $missing {, }]" FAIL
  } elseif {[llength $unread]} {
    verdict $item report "unread line [lindex $unread 0]" FAIL
  } elseif {![llength $table_rows]} {
    verdict $item report "no clock row in [join $clock_reports {, }]" FAIL
  } else {
    set values {}
    foreach row $table_rows {
      lassign $row clock corner registers low mean high skew ports
      if {$item eq "clock skew"} {
        lappend values "$clock $corner $skew ns"
      } else {
        lappend values "$clock $corner $low to $high ns"
      }
    }
    verdict $item report [join $values ", "] REPORT
  }
}

set item   "SRAM clock offset"
set target "0.5 to 1.0 ns early, slow"
if {[llength $missing]} {
  verdict $item $target "no [join $missing {, }]" FAIL
} else {
  set slow [lmap row $sram_rows {expr {[lindex $row 0] eq "slow" ? [lindex $row 2] : [continue]}}]
  set fast [lmap row $sram_rows {expr {[lindex $row 0] eq "fast" ? [lindex $row 2] : [continue]}}]
  set sram_count [expr {$::env(TAPS) + 6}]
  if {[llength $slow] != $sram_count} {
    verdict $item $target "[llength $slow] SRAM lines at the slow corner, expected $sram_count" FAIL
  } else {
    set outside [lmap row $sram_rows {
      expr {[lindex $row 0] eq "slow" && ([lindex $row 2] < -1.0 || [lindex $row 2] > -0.5) ? [lindex $row 1] : [continue]}
    }]
    set measured [format "slow %.3f to %.3f ns" [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
    if {[llength $fast]} {
      append measured [format ", fast %.3f to %.3f ns" [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    }
    if {[llength $outside]} {
      append measured ", outside: [join [lrange $outside 0 2] {, }]"
    }
    verdict $item $target $measured [expr {[llength $outside] ? "FAIL" : "PASS"}]
  }
}

# ---------------------------------------------------------------------------
# Late-change reserve
# ---------------------------------------------------------------------------

# The regions follow from the switch column as flow/floorplan.tcl places
# it: the strip west of the column's halo at full height, and the control
# corner east of the strip and below the column.
proc density {block region} {
  lassign $region x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  return [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}]
}

set column_x ""
set column_y ""
if {$final ne ""} {
  foreach inst [$final getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(page|map)_\d+[./]macro$} [$inst getName]]} {
      set box [$inst getBBox]
      set column_x [expr {$column_x eq "" ? [$box xMin] : min($column_x, [$box xMin])}]
      set column_y [expr {$column_y eq "" ? [$box yMin] : min($column_y, [$box yMin])}]
    }
  }
}

foreach name {"switch strip" "control corner"} {
  set item   "$name density"
  set target "below 55 %"
  if {$final eq ""} {
    verdict $item $target "no $final_path" FAIL
    continue
  }
  if {$column_x eq ""} {
    verdict $item $target "no page or map macro in $final_path" FAIL
    continue
  }
  set dbu  [$final getDbUnitsPerMicron]
  set core [$final getCoreArea]
  set east [expr {$column_x - round($halo * $dbu)}]
  if {$name eq "switch strip"} {
    set region [list [expr {$east - round($strip_width * $dbu)}] [$core yMin] $east [$core yMax]]
  } else {
    set region [list $east [$core yMin] [$core xMax] [expr {$column_y - round($halo * $dbu)}]]
  }
  set value [density $final $region]
  lassign $region x0 y0 x1 y1
  set place [format "core x %.0f to %.0f, y %.0f to %.0f um" \
    [microns $final [expr {$x0 - [$core xMin]}]] [microns $final [expr {$x1 - [$core xMin]}]] \
    [microns $final [expr {$y0 - [$core yMin]}]] [microns $final [expr {$y1 - [$core yMin]}]]]
  verdict $item $target [format "%.1f %%, %s" $value $place] [expr {$value < 55.0 ? "PASS" : "FAIL"}]

  # Spare gates of the six kinds, and clock leaves of six sinks at most
  set kinds {}
  set wide {}
  foreach inst [$final getInsts] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
    if {!$inside} continue
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![string match *tie* $master]} {
      dict incr kinds [regsub {^sg13g2_} $master ""]
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
      set sinks [expr {[llength [$net getITerms]] - 1}]
      if {$sinks > 6} {
        dict set wide [$net getName] $sinks
      }
    }
  }
  set item "$name spare gates"
  set target "nand2 nor2 inv mux2 xor2 a21o"
  set absent [lmap kind {nand2_1 nor2_1 inv_1 mux2_1 xor2_1 a21o_1} {
    expr {[dict exists $kinds $kind] ? [continue] : $kind}
  }]
  set counts [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "]
  if {[llength $absent]} {
    verdict $item $target "missing [join $absent {, }]; found [expr {$counts eq "" ? "none" : $counts}]" FAIL
  } else {
    verdict $item $target $counts PASS
  }
  set item "$name clock leaves"
  set target "6 sinks at most"
  if {[dict size $wide]} {
    set first [lindex [dict keys $wide] 0]
    verdict $item $target "[dict size $wide] leaves over 6, such as $first with [dict get $wide $first]" FAIL
  } else {
    verdict $item $target "none over 6" PASS
  }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

puts "check-targets: placement input $start_path, final database $final_path"
puts [format "%-24s %-28s %-6s %s" Item Target Result Measured]
set failures 0
foreach row $rows {
  lassign $row item target measured result
  puts [format "%-24s %-28s %-6s %s" $item $target $result $measured]
  if {$result eq "FAIL"} {
    incr failures
  }
}
if {$failures} {
  puts "check-targets: $failures of [llength $rows] items failed"
  exit 1
}
puts "check-targets: every target met"
