# ===========================================================================
# cts.tcl : clock trees, early SRAM clock and timing repair
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 5_2_stitch
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------

# The SRAM clock pins are left out of the tree builder's view, and join the
# finished tree further up, so that they are clocked ahead of their registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
    lappend srams $inst
  }
}

# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most eight sinks.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# The tree builder can leave a subtree's root with more than eight loads.
# Its loads are then split among buffers of their own, eight each in order
# of position, so every sink of the net gains the same stage.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lmap load [lsort -real -index 0 $loads] {lindex $load 1}]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    lassign [[lindex $group 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clock_split_$split"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clock_split_net_$split"]
    $branch setSigType CLOCK
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
}
puts "clock nets split with $split buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early SRAM clock
# ---------------------------------------------------------------------------

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late arrival at the clk registers, clock gates left out
set register_arrivals {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set pin [get_pins [[$inst findITerm CLK] getName]]
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [mean $register_arrivals]
set target [expr {$register_mean - $::env(SRAM_CLOCK_OFFSET)}]

# Taps are the nets of the ungated clk tree. The tree builder's dummy loads
# drive nothing and are passed over.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
      lassign [$inst getLocation] x y
      lappend taps [list [$output getNet] [late_arrival [$output getName]] $x $y]
    }
  }
}

# Each SRAM gets a branch of its own: a buffer beside a tap drives the wire
# to a second buffer at the clock pin. The tap is the one whose arrival puts
# the pin nearest the target, with a small preference for near taps. A second
# round corrects each pin by the error of the first. A tap takes at most
# eight loads.
proc choose_tap {x y wanted} {
  global taps dbu
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > 1000} continue
    set cost [expr {abs($arrival - $wanted) + 0.0001 * $distance}]
    if {$best eq "" || $cost < [lindex $best 4]} {
      set best [list $net $arrival $tap_x $tap_y $cost]
    }
  }
  if {$best eq ""} {
    error "no clock tap within 1000 um of ($x, $y)"
  }
  return $best
}

proc hang {branch tap} {
  lassign $tap net arrival x y
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $net
  $branch setLocation $x $y
}

proc add_buffer {name master x y input output} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  return $inst
}

set branch_delay 0.35
set branches {}
set index 0
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set pin_net    [odb::dbNet_create $block "sram_clock_$index"]
  set branch_net [odb::dbNet_create $block "sram_branch_$index"]
  $pin connect $pin_net
  add_buffer "sram_clock_buffer_$index" sg13g2_buf_8 $x $y $branch_net $pin_net
  set branch [add_buffer "sram_branch_buffer_$index" sg13g2_buf_16 $x $y "" $branch_net]
  set tap [choose_tap $x $y [expr {$target - $branch_delay}]]
  hang $branch $tap
  lappend branches [list $sram $branch [lindex $tap 1]]
  incr index
}
estimate_parasitics -placement

foreach entry $branches {
  lassign $entry sram branch tap_arrival
  set error [expr {$target - [late_arrival [[$sram findITerm A_CLK] getName]]}]
  if {abs($error) < 0.05} continue
  lassign [[$sram findITerm A_CLK] getAvgXY] found x y
  hang $branch [choose_tap $x $y [expr {$tap_arrival + $error}]]
}
detailed_placement
estimate_parasitics -placement

set offsets {}
foreach sram $srams {
  set arrival [late_arrival [[$sram findITerm A_CLK] getName]]
  set branch [lindex [lsearch -index 0 -inline $branches $sram] 1]
  lappend offsets [list [$sram getName] [expr {$arrival - $register_mean}] \
    [[[$branch findITerm A] getNet] getName]]
}
set sram_offset [mean [lmap entry $offsets {lindex $entry 1}]]
foreach entry $offsets {
  puts [format "SRAM clock %-48s %7.3f ns on %s" {*}$entry]
}
puts [format "SRAM clock offset %.3f ns, register arrival %.3f ns (slow, late)" \
  $sram_offset $register_mean]
if {$sram_offset > -0.5 || $sram_offset < -1.0} {
  error [format "SRAM clock offset %.3f ns lies outside -1.0 to -0.5 ns" $sram_offset]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the SDC
# reads from the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

write_checkpoint 5_3_cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

proc slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%8.3f %10.3f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

set report [open $build/reports/cts_timing.txt w]
puts $report "# Generated by flow/cts.tcl, placement parasitics"
puts $report [format "%-22s %8s %10s" check "WNS ns" "TNS ns"]
puts $report [format "%-22s %s" "setup, slow" [slack slow max]]
foreach corner $::env(CORNERS) {
  puts $report [format "%-22s %s" "hold, $corner" [slack $corner min]]
}
puts $report ""
puts $report [format "%-22s %8.3f" "SRAM clock offset ns" $sram_offset]
puts $report [format "%-22s %8d" "instances" [llength [$block getInsts]]]
close $report
