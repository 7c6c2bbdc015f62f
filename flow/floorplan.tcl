# ===========================================================================
# floorplan.tcl : outline, macros, blockages and pins
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlist clean-up
# ---------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, and it holds the reset pin
# of every flop that has no reset. Each is split into groups: eight flop or
# gate loads in name order, so that the bits of one register share a tie
# cell, and four macro pins side by side along one macro's edge, since a tie
# cell drives a few short wires only and a macro's bits lie 11 um apart.
set ties {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_tiehi { lappend ties $inst L_HI }
    sg13g2_tielo { lappend ties $inst L_LO }
  }
}

# Pin centre along the macro's edge, in the master's own coordinates
proc pin_offset {iterm} {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set tie_count 0
foreach {tie pin} $ties {
  set output [$tie findITerm $pin]
  set net [$output getNet]
  set cell_loads {}
  set macro_loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_loads [list [$inst getName] [pin_offset $iterm] $iterm]
    } else {
      lappend cell_loads [list [$iterm getName] $iterm]
    }
  }
  set groups {}
  set cell_loads [lmap load [lsort -dictionary -index 0 $cell_loads] {lindex $load 1}]
  for {set first 0} {$first < [llength $cell_loads]} {incr first 8} {
    lappend groups [lrange $cell_loads $first [expr {$first + 7}]]
  }
  set macro_loads [lsort -dictionary -index 0 [lsort -integer -index 1 $macro_loads]]
  set group {}
  set group_macro ""
  foreach load $macro_loads {
    lassign $load macro offset iterm
    if {[llength $group] == 4 || ($group ne {} && $macro ne $group_macro)} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set group_macro $macro
  }
  if {$group ne {}} {
    lappend groups $group
  }
  # The first group keeps the original tie cell; each other gets its own.
  foreach group [lrange $groups 1 end] {
    set group_tie [odb::dbInst_create $block [$tie getMaster] "tie_$tie_count"]
    set group_net [odb::dbNet_create $block "tie_net_$tie_count"]
    [$group_tie findITerm $pin] connect $group_net
    foreach load $group {
      $load disconnect
      $load connect $group_net
    }
    incr tie_count
  }
}
puts "tie cells added: $tie_count"

# ABC's mapping still leaves a few buffers. They go, and repair_design buffers
# the nets after placement against real wire loads.
remove_buffers

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Cell and macro area, with every flop already counted as the scan flop
# that scan.tcl swaps in, for the starting utilization
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regsub {^sg13g2_d(fr\w+)$} $name {sg13g2_sd\1} scan_name]} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
      incr flops
    }
  }
}

set site_width 0.48
set row_height 3.78
set margin_x   10.08
set margin_y   11.34
# The outline was fixed at RTL freeze from 46% starting utilization on a
# 1.5:1 core, and it is kept as a reserved figure whatever the netlist.
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

# No ring: the TopMetal1 straps are the block's supply pins, and the chip's
# TopMetal2 grid lands on them. The margin only gives the pins room.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Tracks on the cells' own grid, so that every pin of a cell lies on one
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Macro arrangement
# ---------------------------------------------------------------------------

# Positions are core coordinates, origin at the south-west corner of the core.
set sram   [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set width  [expr {double([$sram getWidth]) / $dbu}]
set height [expr {double([$sram getHeight]) / $dbu}]
set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

set tap_banks {}
set switch_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {tap_bank_(\d+)[./]macro$} $name -> index]} {
    lappend tap_banks [list $index $inst]
  } elseif {[regexp {(page|map)_(\d+)[./]macro$} $name -> kind index]} {
    lappend switch_macros [list [expr {$kind eq "page" ? $index : 2 + $index}] $inst]
  }
}
set tap_banks     [lsort -integer -index 0 $tap_banks]
set switch_macros [lsort -integer -index 0 $switch_macros]
if {[llength $tap_banks] != $::env(TAPS) || [llength $switch_macros] != 6} {
  error "found [llength $tap_banks] tap banks and [llength $switch_macros] page and map macros,\
    expected $::env(TAPS) and 6"
}

# The planned rows keep a gap between their two bank columns, through which
# the channels' read data can leave towards the multipliers.
set placements {}
proc place_row {row y orientation gap} {
  global placements width
  set x 0.0
  foreach bank $row {
    lappend placements [list [lindex $bank 1] $x $y $orientation]
    set x [expr {$x + $width + $gap}]
  }
}

# The edge_rows arrangement is the alternative that was weighed against the
# planned one at global routing.
set variant $::env(FLOORPLAN_VARIANT)
if {$variant ni {planned edge_rows}} {
  error "FLOORPLAN_VARIANT is $variant, expected planned or edge_rows"
}

if {$variant eq "planned"} {

  set column_gap [expr {max($halo, $::env(BANK_GAP))}]

  # Bank rows hold two banks side by side. The northern half of the rows
  # stacks down from the north edge and the southern half up from the south
  # edge, in pairs facing each other across a channel. A row left without a
  # partner faces the multipliers between the halves.
  set rows {}
  for {set first 0} {$first < [llength $tap_banks]} {incr first 2} {
    lappend rows [lrange $tap_banks $first [expr {$first + 1}]]
  }
  set north_count [expr {([llength $rows] + 1) / 2}]
  set north_rows  [lrange $rows 0 [expr {$north_count - 1}]]
  set south_rows  [lreverse [lrange $rows $north_count end]]

  set top $core_height
  for {set index 0} {$index < [llength $north_rows]} {incr index 2} {
    place_row [lindex $north_rows $index] [expr {$top - $height}] R0 $column_gap
    set top [expr {$top - $height - $channel}]
    if {$index + 1 < [llength $north_rows]} {
      place_row [lindex $north_rows [expr {$index + 1}]] [expr {$top - $height}] MX $column_gap
      set top [expr {$top - $height - $halo}]
    }
  }
  set bottom 0.0
  for {set index 0} {$index < [llength $south_rows]} {incr index 2} {
    place_row [lindex $south_rows $index] $bottom MX $column_gap
    set bottom [expr {$bottom + $height + $channel}]
    if {$index + 1 < [llength $south_rows]} {
      place_row [lindex $south_rows [expr {$index + 1}]] $bottom R0 $column_gap
      set bottom [expr {$bottom + $height + $halo}]
    }
  }
  set tap_east [expr {2 * $width + $column_gap}]

} else {

  # Edge rows: the first half of the banks along the north edge (R0, pins
  # down) and the rest along the south edge (MX, pins up), from the west
  # edge eastwards, so that every bank faces the core.
  set north_count [expr {([llength $tap_banks] + 1) / 2}]
  place_row [lrange $tap_banks 0 [expr {$north_count - 1}]] [expr {$core_height - $height}] R0 $halo
  place_row [lrange $tap_banks $north_count end] 0.0 MX $halo
  set tap_east [expr {$north_count * ($width + $halo) - $halo}]

}

# Switch column flush with the east edge: pages, then two map pairs, each
# pair face to face across a channel.
set column_x [expr {$core_width - $width}]
set top $core_height
foreach {upper lower} $switch_macros {
  lappend placements [list [lindex $upper 1] $column_x [expr {$top - $height}] R0]
  set top [expr {$top - 2 * $height - $channel}]
  lappend placements [list [lindex $lower 1] $column_x $top MX]
  set top [expr {$top - $halo}]
}
set column_bottom [expr {$top + $halo}]

# Positions snap to the manufacturing grid, and the macros are fixed.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach placement $placements {
  lassign $placement inst x y orientation
  set x [expr {round(($x + $core_x) * $dbu / $grid) * $grid}]
  set y [expr {round(($y + $core_y) * $dbu / $grid) * $grid}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------

set macros [lmap placement $placements {lindex $placement 0}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Rows are cut under each macro and its halo, which keeps cells out of it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# Soft blockages keep the placer's spreading out of the channels in front of
# the macro pins. Each macro blocks its half of the channel, past capture rows
# along its halo for the registers and hold buffers that belong at the pins.
set capture [expr {$::env(CAPTURE_ROWS) * $row_height}]
foreach placement $placements {
  lassign $placement inst x y orientation
  if {$orientation eq "R0"} {
    set near [expr {$y - $halo - $capture}]
    set far  [expr {$y - $channel / 2.0}]
  } else {
    set near [expr {$y + $height + $halo + $capture}]
    set far  [expr {$y + $height + $channel / 2.0}]
  }
  set west [expr {max(0.0, $x - $halo)}]
  set east [expr {min($core_width, $x + $width + $halo)}]
  create_blockage -soft -region [list [expr {$west + $core_x}] [expr {min($near, $far) + $core_y}] \
    [expr {$east + $core_x}] [expr {max($near, $far) + $core_y}]]
}

set strip_x [expr {$column_x - $halo - $::env(SWITCH_STRIP)}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins are spread evenly over a span of one edge, in the order given, on the
# track grid of their layer.
proc spread_pins {names edge from to layer} {
  global core_x core_y die dbu
  set die_width  [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    if {$edge in {north south}} {
      set along [expr {round(($core_x + $from + ($index + 0.5) * $step) / 0.48) * 0.48}]
      set location [list $along [expr {$edge eq "north" ? $die_height : 0}]]
      set size {0.2 0.8}
    } else {
      set along [expr {round(($core_y + $from + ($index + 0.5) * $step) / 0.42) * 0.42}]
      set location [list [expr {$edge eq "east" ? $die_width : 0}] $along]
      set size {0.8 0.2}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set north_bottom $core_height
set south_top    0.0
foreach placement [lrange $placements 0 [expr {[llength $tap_banks] - 1}]] {
  lassign $placement inst x y orientation
  if {$y > $core_height / 2} {
    set north_bottom [expr {min($north_bottom, $y)}]
  } else {
    set south_top [expr {max($south_top, $y + $height)}]
  }
}

# West: lanes between the two bank groups, lane 0 to the north
set lanes {}
for {set lane 7} {$lane >= 0} {incr lane -1} {
  lappend lanes "ddc_valid\[$lane\]"
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend lanes "ddc_data\[[expr {24 * $lane + $bit}]\]"
  }
}
spread_pins $lanes west [expr {$south_top + $halo}] [expr {$north_bottom - $halo}] Metal3

# East: routed stream at the mouth of the page channel
set page_channel [expr {$core_height - $height - $channel}]
spread_pins [port_names out_*] east [expr {$page_channel + $halo}] \
  [expr {$core_height - $height - $halo}] Metal3

# North and south: the downlink bus bit for bit above itself, across the
# crossing channel in the middle of the FFT region
set fft_west [expr {$tap_east + $halo}]
set crossing_from [expr {($fft_west + $strip_x - $::env(CROSSING_WIDTH)) / 2}]
set crossing_to   [expr {$crossing_from + $::env(CROSSING_WIDTH)}]
spread_pins [port_names dl_in*]  north $crossing_from $crossing_to Metal2
spread_pins [port_names dl_out*] south $crossing_from $crossing_to Metal2

# South: clock, reset and scan controls west of the crossing, near the
# centre of the core, and the control port under the switch column
spread_pins {clk rst_n scan_en test_mode} south [expr {$crossing_from - 30}] \
  [expr {$crossing_from - 10}] Metal2
set control [concat hop_strobe reg_clk reg_rst_n reg_req reg_wr [port_names reg_addr*] \
  [port_names reg_wdata*] reg_ack [port_names reg_rdata*] [port_names scan_in*] \
  [port_names scan_out*]]
spread_pins $control south $strip_x [expr {$core_width - 10}] Metal2

foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the floorplan"
  }
}

# ---------------------------------------------------------------------------
# Report and checkpoint
# ---------------------------------------------------------------------------

set report [open $build/reports/floorplan.txt w]
puts $report "# Generated by flow/floorplan.tcl"
puts $report [format "%-28s %12s" "floorplan variant" $variant]
puts $report [format "%-28s %12.0f" "cell area um2" $cell_area]
puts $report [format "%-28s %12.0f" "scan growth um2 ($flops flops)" $scan_growth]
puts $report [format "%-28s %12.0f" "macro area um2" $macro_area]
puts $report [format "%-28s %12.2f" "core width um" $core_width]
puts $report [format "%-28s %12.2f" "core height um" $core_height]
puts $report [format "%-28s %12.4f" "aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %12.2f" "die width um" [expr {double([$die dx]) / $dbu}]]
puts $report [format "%-28s %12.2f" "die height um" [expr {double([$die dy]) / $dbu}]]
puts $report [format "%-28s %12.2f" "utilization with scan %" \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
foreach placement $placements {
  lassign $placement inst x y orientation
  puts $report [format "%-44s %9.2f %9.2f %s" [$inst getName] $x $y $orientation]
}
close $report

write_checkpoint 2_floorplan
