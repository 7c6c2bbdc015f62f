# ===========================================================================
# place.tcl : global placement, repair and detailed placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 4_pdn
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_checkpoint 5_1_global_place

# ---------------------------------------------------------------------------
# Spare gates
# ---------------------------------------------------------------------------

# Groups of spare gates for the late changes: four along the switch strip,
# beside the switch column, and two in the control corner below it. Each
# group holds two of each kind, their inputs tied low by tie cells of eight
# loads at most, and is kept from every repair by dont_touch. Detailed
# placement legalizes them around their group's centre.
set block [ord::get_db_block]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_x ""
set column_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(page|map)_\d+[./]macro$} [$inst getName]]} {
    set box [$inst getBBox]
    set column_x [expr {$column_x eq "" ? [$box xMin] : min($column_x, [$box xMin])}]
    set column_y [expr {$column_y eq "" ? [$box yMin] : min($column_y, [$box yMin])}]
  }
}
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set strip [expr {round($::env(SWITCH_STRIP) * $dbu)}]
set strip_x [expr {$column_x - $halo - $strip / 2}]
set column_height [expr {[$core yMax] - $column_y}]
set sites {}
for {set index 0} {$index < 4} {incr index} {
  lappend sites [list $strip_x [expr {$column_y + ($index + 0.5) * $column_height / 4}]]
}
set corner_x [expr {($column_x - $halo + [$core xMax]) / 2}]
set corner_height [expr {$column_y - $halo - [$core yMin]}]
foreach fraction {0.33 0.67} {
  lappend sites [list $corner_x [expr {[$core yMin] + $fraction * $corner_height}]]
}

set spare_kinds {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21o_1}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
set spares {}
foreach site $sites {
  lassign $site x y
  set group_index [lsearch -exact $sites $site]
  set inputs {}
  set members {}
  foreach kind [concat $spare_kinds $spare_kinds] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $kind] "spare_${group_index}_$spare_count"]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    lappend members $inst
    incr spare_count
  }
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set name "spare_tie_${group_index}_[expr {$first / 8}]"
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie
  }
  lappend spares {*}$members
}
# Supply pins first: global_connect passes over dont_touch cells.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "spare gates placed: $spare_count in [llength $sites] groups"

# ---------------------------------------------------------------------------
# Macro input buffers
# ---------------------------------------------------------------------------

# The macros' inputs allow 0.595 ns of slew at the slow corner, and one net
# often feeds the same input of several macros across the tap block, where
# repair_design meets the driver's limit but not the far pins'. Each macro
# input that a signal drives gets a buffer of its own at the pin, so that
# only a short stub reaches the macro; the long wire ends at a buffer input.
# Tie nets and the clock pin are left alone. The buffers are not marked
# dont_touch: hold repair at global route stopped with RSZ-3009 on a net
# whose only load was such a buffer. Repair removes a buffer only on a
# critical path, and the macro inputs have nanoseconds of setup slack.
set pin_buffers {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} continue
    set name "macro_in_[llength $pin_buffers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set stub [odb::dbNet_create $block "${name}_net"]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    lappend pin_buffers $buffer
  }
}
global_connect
puts "macro input buffers: [llength $pin_buffers]"

# ---------------------------------------------------------------------------
# Constraint coverage
# ---------------------------------------------------------------------------

# Every endpoint must be timed. Scan data and enable pins stay open until the
# chains are stitched, and are the only endpoints allowed without a path.
estimate_parasitics -placement
set block [ord::get_db_block]
set untimed {}
foreach problem [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  foreach name [lrange $problem 1 end] {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" &&
        [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    lappend untimed "[lindex $problem 0] $name"
  }
}
if {[llength $untimed]} {
  puts [join [lrange $untimed 0 49] \n]
  error "[llength $untimed] timing checks are missing (first fifty above)"
}

# ---------------------------------------------------------------------------
# Electrical repair and detailed placement
# ---------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10

# Setup repair here sizes the fanout trees that the fanout limit of 8 forces
# on the FFT rotator operands; the tree stage repairs again with real clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose

write_checkpoint 5_place
file copy -force $build/5_place.odb $build/placed.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report $build/reports/place_timing.txt
set channel [open $report w]
puts $channel "# Generated by flow/place.tcl"
close $channel

proc append_report {args} {
  global report
  sta::redirect_file_append_begin $report
  catch {uplevel 1 $args} message
  sta::redirect_file_end
  if {$message ne ""} {
    error $message
  }
}

append_report report_design_area
append_report puts "instances [llength [get_cells *]]"
append_report report_worst_slack -max -digits 3
append_report report_wns -digits 3
append_report report_tns -digits 3

# Worst path of each class
set macros [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
set flops  {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend flops $cell
  }
}
set data_inputs [all_inputs -no_clocks]
set classes [list \
  "input to register"  [list -from $data_inputs -to $flops] \
  "register to register" [list -from $flops -to $flops] \
  "register to output" [list -from $flops -to [all_outputs]] \
  "SRAM to register"   [list -from $macros -to $flops] \
  "register to SRAM"   [list -from $flops -to $macros]]

set summary {}
foreach {class arguments} $classes {
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 \
    -sort_by_slack]
  set slack "none"
  if {[llength $ends]} {
    set slack [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
  }
  lappend summary [format "%-22s %10s" $class $slack]
  append_report puts "\n$class"
  append_report report_checks {*}$arguments -path_delay max -digits 3 \
    -fields {slew cap fanout} -format full_clock_expanded
}
set channel [open $report a]
puts $channel "\nWorst setup slack by class (ns)"
puts $channel [join $summary \n]
close $channel

# ---------------------------------------------------------------------------
# Congestion estimate
# ---------------------------------------------------------------------------

# Global routing on the placed database, after its checkpoint, gives an early
# overflow figure. The route stage sets its own adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
file delete $build/reports/place_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/place_congestion.rpt

set channel [open $report a]
if {[file exists $build/reports/place_congestion.rpt]} {
  puts $channel "\nGlobal route overflows, see place_congestion.rpt and the log"
} else {
  puts $channel "\nGlobal route without overflow"
}
close $channel
