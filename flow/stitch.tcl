# ===========================================================================
# stitch.tcl : scan chains by clock domain and location
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 5_place
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set output [driver $net]
    if {$output eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$output getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* { set input CLK }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set input A }
      default { error "clock net [$net getName] is driven by $master [$inst getName]" }
    }
    set net [[$inst findITerm $input] getNet]
  }
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from port $port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $port [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Columns of this width are walked up and down in turn, so that neighbours
# in a chain are a few microns apart.
set column_width [expr {20 * $dbu}]

proc walk {flops direction} {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# Splits a list, sorted on one key, into count pieces whose lengths differ
# by at most one
proc split_even {items count} {
  set pieces {}
  set first  0
  for {set piece 0} {$piece < $count} {incr piece} {
    set length [expr {[llength $items] / $count + ($piece < [llength $items] % $count)}]
    lappend pieces [lrange $items $first [expr {$first + $length - 1}]]
    incr first $length
  }
  return $pieces
}

# Every chain but the last takes a band of clk flops, the bands stacked from
# south to north. A chain runs west through the lower half of its band and
# back east through the upper half, so both of its ends lie near the scan
# pins in the south-east. The last chain holds the reg_clk flops.
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set chains {}
foreach band [split_even $clk_flops [expr {$::env(SCAN_CHAINS) - 1}]] {
  lassign [split_even [lsort -integer -index 2 $band] 2] lower upper
  lappend chains [concat [walk $lower -1] [walk $upper 1]]
}
lappend chains [walk [dict get $domains reg_clk] -1]

# The first stage of a synchronizer never ends a chain, since the wire to
# the scan output would load the stage that most needs to settle.
proc first_stage {inst} {
  return [string match {*.stage1$*} [$inst getName]]
}

set ordered {}
foreach chain $chains {
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![first_stage [lindex $chain $last]]} break
  }
  if {$last != [llength $chain] - 1} {
    set flop  [lindex $chain $last]
    set chain [lreplace $chain $last $last]
    lappend chain $flop
  }
  lappend ordered $chain
}
set chains $ordered

# ---------------------------------------------------------------------------
# Scan outputs
# ---------------------------------------------------------------------------

# Synthesis ties the scan outputs low, eight ports to a tie cell. The ties
# go, and each port gets a net of its own.
set ports {}
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    lappend ports $term
  }
}
set tie_nets [lsort -unique [lmap port $ports {$port getNet}]]
foreach net $tie_nets {
  set tie [driver $net]
  if {$tie eq "" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]] ||
      [llength [$net getITerms]] != 1} {
    error "scan output net [$net getName] is not driven by a tie cell alone"
  }
  foreach port [$net getBTerms] {
    $port disconnect
  }
  odb::dbInst_destroy [$tie getInst]
  odb::dbNet_destroy $net
}
foreach port $ports {
  $port connect [odb::dbNet_create $block [$port getName]]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set buffer [[ord::get_db] findMaster sg13g2_buf_4]

# A port buffer sits on the core edge nearest its pin.
proc port_buffer {name port} {
  global block buffer core
  set inst [odb::dbInst_create $block $buffer $name]
  set box  [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# The scan enable enters through the port buffer of placement.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_buffer [[lindex [$enable_port getITerms] 0] getInst]
if {[llength [$enable_port getITerms]] != 1 || ![string match sg13g2_buf_* [[$enable_buffer getMaster] getName]]} {
  error "scan_en has no port buffer"
}
set enable_net [output_net $enable_buffer X]

for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set chain [lindex $chains $index]

  set input [port_buffer "scan_in_buffer_$index" [$block findBTerm "scan_in\[$index\]"]]
  [$input findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous [output_net $input X]

  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  set output [port_buffer "scan_out_buffer_$index" [$block findBTerm "scan_out\[$index\]"]]
  [$output findITerm A] connect $previous
  [$output findITerm X] connect [[$block findBTerm "scan_out\[$index\]"] getNet]
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# repair_design buffers the 11,000 scan enable pins through chains of small
# buffers, some 3 ns deep. The tree is built here instead, eight loads to a
# buffer at their centre, grouped in chain order, which keeps each group
# local. The reg_clk chain gets a short tree of its own, since its bound
# across the clock crossing is tight.
proc enable_level {pins master level} {
  global block
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set x 0
    set y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x [expr {int($pin_x)}]
      incr y [expr {int($pin_y)}]
    }
    set name "scan_enable_${level}_$count"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    lappend inputs [$inst findITerm A]
    incr count
  }
  return $inputs
}

proc enable_tree {pins prefix} {
  global enable_net
  set level 0
  while {[llength $pins] > 4} {
    set pins [enable_level $pins [expr {$level ? "sg13g2_buf_16" : "sg13g2_buf_8"}] $prefix$level]
    incr level
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $enable_net
  }
}

set clk_pins {}
foreach chain [lrange $chains 0 end-1] {
  foreach inst $chain {
    lappend clk_pins [$inst findITerm SCE]
  }
}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    lappend clk_pins $iterm
  }
}

# The clock gates' test enables, tied to scan_en in the RTL, join the clk
# tree. The port buffer drives the roots of both trees.
$enable_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
enable_tree $clk_pins clk_
enable_tree [lmap inst [lindex $chains end] {$inst findITerm SCE}] reg_clk_

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Chain check
# ---------------------------------------------------------------------------

# Each chain is traced again from its scan input, through any buffer that
# repair added, and must reach its own scan output after the stitched flops.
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
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
                [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# The input port behind a net, through buffers only
proc buffered_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set output [driver $net]
    if {$output eq "" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
}

proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      error "chain $index branches or breaks after [llength $flops] flops, at net [$net getName]"
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$index\]"} {
        error "chain $index ends at $next"
      }
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
}

set report [open $build/reports/scan_chains.txt w]
puts $report "# Generated by flow/stitch.tcl"
puts $report [format "%-6s %-8s %7s  %-44s %s" chain domain length first last]
set order {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set flops [trace_chain $index]
  if {$flops ne [lindex $chains $index]} {
    error "chain $index traces to [llength $flops] flops, not the [llength [lindex $chains $index]] stitched"
  }
  set domain [expr {$index < $::env(SCAN_CHAINS) - 1 ? "clk" : "reg_clk"}]
  foreach inst $flops {
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $domain} {
      error "chain $index holds [$inst getName] of another clock domain"
    }
    if {[buffered_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      error "scan enable of [$inst getName] does not come from scan_en"
    }
  }
  if {[first_stage [lindex $flops end]]} {
    error "chain $index ends on synchronizer stage [[lindex $flops end] getName]"
  }
  set names [lmap inst $flops {string map {\\ {}} [$inst getName]}]
  puts $report [format "%-6d %-8s %7d  %-44s %s" $index $domain [llength $flops] \
    [lindex $names 0] [lindex $names end]]
  set position 0
  foreach name $names {
    lappend order [format "%d %d %s" $index $position $name]
    incr position
  }
}
set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "clk chains are not balanced: $lengths"
}

# Shift order, scan input first, with names as in the netlist less the
# Verilog escapes
puts $report "\n# chain position flop"
puts $report [join $order \n]
close $report

write_checkpoint 5_2_stitch
