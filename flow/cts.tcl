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

# The library's fanout limit of 8 holds on clock nets too, and the late
# changes want clock leaves of six sinks at most in the switch strip and the
# control corner, so every leaf cluster takes at most CTS_CLUSTER_SIZE (6).
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets {*}$::env(CTS_TREE_OPTIONS)

# The tree builder can leave a subtree's root with more loads than a leaf
# cluster may have. Its loads are then split among buffers of their own,
# a cluster each in order
# of position, so every sink of the net gains the same stage. Each buffer is
# the first of CTS_SPLIT_BUFFERS (cell, largest load in pF, ..., cell) whose
# bound holds its group's pin capacitance and the wire over the group's
# bounding box at the platform's clock wire capacitance.
proc split_buffer {group} {
  global dbu
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm $group {
    set pin [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set load [expr {$load + [get_property [lindex $pin 0] capacitance]}]
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set load [expr {$load + $span * $::env(CTS_SPLIT_WIRE_CAP)}]
  foreach {master bound} $::env(CTS_SPLIT_BUFFERS) {
    if {$bound eq "" || $load <= $bound} {
      return $master
    }
  }
}

set split 0
set leaf_limit $::env(CTS_CLUSTER_SIZE)
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] &&
        !($::env(CTS_SPLIT_SINKS_ONLY) && [string match clkload* [[$iterm getInst] getName]])} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= $leaf_limit} continue
  set loads [lmap load [lsort -real -index 0 $loads] {lindex $load 1}]
  for {set first 0} {$first < [llength $loads]} {incr first $leaf_limit} {
    set group [lrange $loads $first [expr {$first + $leaf_limit - 1}]]
    lassign [[lindex $group 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [split_buffer $group]] "clock_split_$split"]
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

source [file join [file dirname [info script]] sram_clock.tcl]

set register_mean [register_mean_arrival]
set target [expr {$register_mean - $::env(SRAM_CLOCK_OFFSET)}]

set taps [find_taps]

set branch_delay 0.35
set branches {}
set index 0
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set pin_net    [odb::dbNet_create $block "sram_clock_$index"]
  set branch_net [odb::dbNet_create $block "sram_branch_$index"]
  $pin_net setSigType CLOCK
  $branch_net setSigType CLOCK
  $pin connect $pin_net
  add_buffer "sram_clock_buffer_$index" sg13g2_buf_8 $x $y $branch_net $pin_net
  set branch [add_buffer "sram_branch_buffer_$index" sg13g2_buf_16 $x $y "" $branch_net]
  set tap [choose_tap $x $y [expr {$target - $branch_delay}] $sram_reach]
  hang $branch $tap
  lappend branches [list $sram $branch [lindex $tap 1]]
  incr index
}
estimate_parasitics -placement

tune_sram_branches $::env(SRAM_CLOCK_OFFSET) {} {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

set sram_offset [report_sram_offsets "after the tree, placement estimate"]
if {$sram_offset > -0.5 || $sram_offset < -1.0} {
  error [format "SRAM clock offset %.3f ns lies outside -1.0 to -0.5 ns" $sram_offset]
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, so the
# registers that meet the clk ports are brought within PORT_CLOCK_WINDOW of
# it. Ports meet their registers with no logic between, only port, repair and
# hold buffers; scan, reset and test pins reach every register and are left
# out. An ungated register moves to a tap of the right arrival near it; the
# clock gate of gated ones moves to such a tap, by their mean error.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  global block
  set registers {}
  foreach term [$block getBTerms] {
    if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode|scan_in.*|scan_out.*|reg_.*)$} \
          [$term getName]] ||
        [$term getSigType] in {POWER GROUND}} continue
    set nets [list [$term getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[passes $inst]} {
          set next [$inst findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
          if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal] ||
              [$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            lappend nets [$next getNet]
          }
        } elseif {[$inst findITerm Q] ne "NULL"} {
          dict set registers $inst 1
        }
      }
    }
  }
  return [dict keys $registers]
}

# The clock gate above a register, or "" for one on the ungated tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc port_skew {registers mean_arrival} {
  set worst 0.0
  foreach inst $registers {
    set error [expr {[late_arrival [[$inst findITerm CLK] getName]] - $mean_arrival}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

set window $::env(PORT_CLOCK_WINDOW)
set registers {}
foreach inst [port_registers] {
  set pin [get_pins [[$inst findITerm CLK] getName]]
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend registers $inst
  }
}
set register_mean [register_mean_arrival]
puts [format "port registers: %d on clk, worst %.3f ns from the mean before" \
  [llength $registers] [port_skew $registers $register_mean]]

for {set round 0} {$round < 2} {incr round} {
  set taps [find_taps]
  set gates {}
  set moved 0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set error [expr {[late_arrival [$clock_pin getName]] - $register_mean}]
    if {abs($error) <= $window} continue
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      dict lappend gates $gate $error
      continue
    }
    # The leaf's driver output leads the pin by its wire; the new tap must
    # lead it by the error as well.
    set leaf [$clock_pin getNet]
    set leaf_arrival [late_arrival [[driver_pin $leaf] getName]]
    lassign [$clock_pin getAvgXY] found x y
    set tap [choose_tap $x $y [expr {$leaf_arrival - $error}] 150]
    $clock_pin disconnect
    $clock_pin connect [lindex $tap 0]
    incr moved
  }
  dict for {gate errors} $gates {
    set gate_pin [$gate findITerm CLK]
    set input [$gate_pin getNet]
    set input_arrival [late_arrival [[driver_pin $input] getName]]
    lassign [$gate_pin getAvgXY] found x y
    set tap [choose_tap $x $y [expr {$input_arrival - [mean $errors]}] 300]
    $gate_pin disconnect
    $gate_pin connect [lindex $tap 0]
    incr moved
  }
  estimate_parasitics -placement
  set register_mean [register_mean_arrival]
  puts [format "port registers, round %d: %d clock pins moved, worst %.3f ns from the mean" \
    $round $moved [port_skew $registers $register_mean]]
  if {!$moved} break
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the SDC
# reads from the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Slew and capacitance first: the tree moved cells and the SRAM pins limit
# slew to 0.595 ns.
repair_design -slew_margin 10 -cap_margin 10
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
