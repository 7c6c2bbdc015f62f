# ===========================================================================
# sram_clock.tcl : SRAM clock branches, shared by the tree and route stages
# ===========================================================================

# Sourced by flow/cts.tcl, which builds a branch for each SRAM clock pin,
# and by flow/route.tcl, which moves the branches again once global-route
# parasitics are known. Both stages call tune_sram_branches.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

# Mean late arrival at the clk registers (scan flops), clock gates left out
proc register_mean_arrival {} {
  global block
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set pin [get_pins [[$inst findITerm CLK] getName]]
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}

# Taps are the nets of the ungated clk tree. The tree builder's dummy loads
# drive nothing and are passed over.
proc find_taps {} {
  global block
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # The SRAM branches' own buffers are no taps.
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          ![string match sram_* [$inst getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] [late_arrival [$output getName]] $x $y]
      }
    }
  }
  return $taps
}
# Each SRAM gets a branch of its own: a buffer beside a tap drives the wire
# to a second buffer at the clock pin. The tap is the one whose arrival puts
# the pin nearest the target, with a small preference for near taps. A second
# round corrects each pin by the error of the first. A tap takes at most
# eight loads.
proc choose_tap {x y wanted {reach 1000}} {
  global taps dbu
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    set cost [expr {abs($arrival - $wanted) + 0.0001 * $distance}]
    if {$best eq "" || $cost < [lindex $best 4]} {
      set best [list $net $arrival $tap_x $tap_y $cost]
    }
  }
  if {$best eq ""} {
    error "no clock tap within $reach um of ($x, $y)"
  }
  return $best
}

# A branch longer than 400 um gets repeaters, evenly spaced along the
# Manhattan path from the tap to the pin, east-west first, so that its delay
# grows with length rather than with its square. Hanging a branch again
# builds its repeaters again.
set repeat_distance 400

# The trunk's early taps lie near the core's centre, up to 1,800 um from a
# corner macro, so a branch may reach 2,000 um.
set sram_reach 2000

proc hang {branch tap} {
  global block dbu repeat_distance
  lassign $tap net arrival x y
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $net
  $branch setLocation $x $y

  regexp {_(\d+)$} [$branch getName] -> index
  set pin_buffer [$block findInst "sram_clock_buffer_$index"]
  foreach inst [$block getInsts] {
    if {[string match "sram_repeat_${index}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[string match "sram_repeat_net_${index}_*" [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  [$pin_buffer findITerm A] disconnect

  lassign [$pin_buffer getLocation] pin_x pin_y
  set east  [expr {$pin_x - $x}]
  set north [expr {$pin_y - $y}]
  set length [expr {abs($east) + abs($north)}]
  set count [expr {int($length / double($dbu) / $repeat_distance)}]
  set driven [[$branch findITerm X] getNet]
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count + 1)}]
    if {$along <= abs($east)} {
      set at_x [expr {$x + ($east < 0 ? -$along : $along)}]
      set at_y $y
    } else {
      set at_x $pin_x
      set at_y [expr {$y + ($north < 0 ? -1 : 1) * ($along - abs($east))}]
    }
    set next [odb::dbNet_create $block "sram_repeat_net_${index}_$k"]
    $next setSigType CLOCK
    add_buffer "sram_repeat_${index}_$k" sg13g2_buf_16 $at_x $at_y $driven $next
    set driven $next
  }
  [$pin_buffer findITerm A] connect $driven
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

# The SRAM, its branch buffer and its pin buffer, by the pin's net
proc sram_branches {} {
  global block
  set branches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm A_CLK] getNet]
    if {$net eq "NULL" || ![regexp {^sram_clock_(\d+)$} [$net getName] -> index]} {
      error "[$inst getName] has no SRAM clock branch"
    }
    lappend branches [list $inst [$block findInst "sram_branch_buffer_$index"]]
  }
  return $branches
}

# Rounds that move each branch whose pin misses the target (the registers'
# mean arrival less OFFSET) by 0.05 ns or more to the tap that corrects it,
# from fresh arrivals, up to four times. BEFORE runs ahead of a round's moves
# and AFTER brings the arrivals up to date.
proc tune_sram_branches {offset before after} {
  global taps sram_reach
  for {set round 0} {$round < 4} {incr round} {
    set target [expr {[register_mean_arrival] - $offset}]
    set taps [find_taps]
    set moves {}
    foreach entry [sram_branches] {
      lassign $entry sram branch
      set error [expr {$target - [late_arrival [[$sram findITerm A_CLK] getName]]}]
      if {abs($error) < 0.05} continue
      set tap_arrival [late_arrival [[driver_pin [[$branch findITerm A] getNet]] getName]]
      lassign [[$sram findITerm A_CLK] getAvgXY] found x y
      set tap [choose_tap $x $y [expr {$tap_arrival + $error}] $sram_reach]
      if {[lindex $tap 0] eq [[$branch findITerm A] getNet]} continue
      lappend moves [list $branch $tap]
    }
    puts "SRAM clock round $round: [llength $moves] branches moved"
    if {![llength $moves]} break
    uplevel #0 $before
    foreach move $moves {
      hang {*}$move
    }
    uplevel #0 $after
  }
}

# One line for each SRAM and the mean, against the registers' mean arrival;
# returns the mean offset
proc report_sram_offsets {label} {
  set mean_arrival [register_mean_arrival]
  set offsets {}
  foreach entry [sram_branches] {
    lassign $entry sram branch
    set offset [expr {[late_arrival [[$sram findITerm A_CLK] getName]] - $mean_arrival}]
    lappend offsets $offset
    puts [format "SRAM clock %-48s %7.3f ns on %s" [$sram getName] $offset \
      [[[$branch findITerm A] getNet] getName]]
  }
  set sram_offset [mean $offsets]
  puts [format "SRAM clock offset %.3f ns, register arrival %.3f ns (slow, late, %s)" \
    $sram_offset $mean_arrival $label]
  return $sram_offset
}

# On extracted parasitics, where a moved branch has no parasitics until it is
# routed again: one move a branch, from a delay model. A branch's delay from
# its tap to its pin is fitted over all branches as a + b * length (Manhattan
# distance from the tap's driver to the pin), plus the branch's own residual.
# Each branch that misses the target (the registers' mean arrival less
# OFFSET) by 0.05 ns or more moves to the tap whose predicted pin arrival is
# nearest the target. Returns the nets that lost a branch, whose wires must
# be routed again.
proc retune_sram_branches_extracted {offset} {
  global taps sram_reach dbu
  set target [expr {[register_mean_arrival] - $offset}]
  set taps [find_taps]
  set samples {}
  foreach entry [sram_branches] {
    lassign $entry sram branch
    set tap_pin [driver_pin [[$branch findITerm A] getNet]]
    lassign [[$tap_pin getInst] getLocation] tap_x tap_y
    lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
    set length [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($dbu)}]
    lappend samples [list $sram $branch [late_arrival [$tap_pin getName]] \
      [late_arrival [[$sram findITerm A_CLK] getName]] $length $pin_x $pin_y]
  }

  set n [llength $samples]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach sample $samples {
    lassign $sample sram branch tap_arrival pin_arrival length
    set delay [expr {$pin_arrival - $tap_arrival}]
    set sx  [expr {$sx + $length}]
    set sy  [expr {$sy + $delay}]
    set sxx [expr {$sxx + $length * $length}]
    set sxy [expr {$sxy + $length * $delay}]
  }
  set spread [expr {$n * $sxx - $sx * $sx}]
  set slope [expr {$spread > 0 ? ($n * $sxy - $sx * $sy) / $spread : 0.0}]
  set base  [expr {($sy - $slope * $sx) / $n}]
  puts [format "SRAM branch delay model: %.3f ns + %.4f ns per 100 um" $base [expr {100 * $slope}]]

  set lost {}
  foreach sample $samples {
    lassign $sample sram branch tap_arrival pin_arrival length pin_x pin_y
    set error [expr {$target - $pin_arrival}]
    if {abs($error) < 0.05} continue
    set residual [expr {$pin_arrival - $tap_arrival - ($base + $slope * $length)}]
    set current [[$branch findITerm A] getNet]
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      if {$net ne $current && [llength [$net getITerms]] > 8} continue
      set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
      if {$distance > $sram_reach} continue
      set predicted [expr {$arrival + $base + $slope * $distance + $residual}]
      set cost [expr {abs($predicted - $target) + 0.0001 * $distance}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $tap $predicted $cost]
      }
    }
    if {$best eq "" || [lindex $best 0 0] eq $current} continue
    puts [format "SRAM clock %s: %.3f ns from the target, to %s, predicted %.3f ns" [$sram getName] \
      [expr {-$error}] [[lindex $best 0 0] getName] [expr {[lindex $best 1] - $target}]]
    lappend lost $current
    hang $branch [lindex $best 0]
  }
  return $lost
}
