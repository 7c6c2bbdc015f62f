# ===========================================================================
# routed.tcl : extraction, repair rounds and views of a routed design
# ===========================================================================

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# Sign-off extracts as the flow does, then times each corner with the
# capacitance scaled by the SPEF's C_UNIT (1.12 at slow, 0.88 at fast).
# Nominal parasitics read setup 0.24 ns better than sign-off on run 07, so
# each corner gets a copy with its own unit. Run it after the database is
# written, since extraction drops the router's patches.
proc extract_corners {name} {
  global build
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/$name.spef

  set channel [open $build/$name.spef r]
  set text [read $channel]
  close $channel
  foreach corner $::env(CORNERS) {
    set scale $::env(CAP_SCALE_[string toupper $corner])
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
      error "$name.spef has no capacitance unit of 1 PF"
    }
    set channel [open $build/${name}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  read_corner_parasitics $name
}

proc read_corner_parasitics {name} {
  global build
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# The SDC picks the port budgets' reference register (at_mean_arrival) once,
# when it is read, and it can't be replaced in the session. Read before any
# parasitics, it picked a register 0.26 ns late at slow in run 13's finish
# stage, so the extraction NAME is read first, as sign-off reads it.
proc load_extracted {name} {
  global build
  read_db $build/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_corner_parasitics $name
  read_constraints $::env(SDC_FILE)
}

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

# One round reads the corner parasitics NAME, runs REPAIRS (which return
# nets whose wires must go besides those of changed cells), legalizes only
# the cells that the repairs added, resized or moved, with the others
# locked, removes the wires of every net on such a cell, and routes those
# nets again, with antenna repair. It returns the number of changed cells.
proc eco_round {name repairs} {
  global block build
  read_corner_parasitics $name
  set ::before {}
  foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  set extra_nets [uplevel #0 $repairs]

  set locked {}
  foreach inst [$block getInsts] {
    if {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Pins of an added, resized or moved cell no longer meet the old wires.
  set nets {}
  set cells 0
  foreach inst [$block getInsts] {
    if {![changed $inst]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net $extra_nets {
    dict set nets $net 1
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair on $name: $cells cells added, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  if {!$cells && ![dict size $nets]} {
    return 0
  }

  detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
    -output_drc $build/reports/final_drc.rpt
  set antennas [check_antennas]
  for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 \
      -output_drc $build/reports/final_drc.rpt
    set antennas [check_antennas -report_file $build/reports/final_antennas.rpt]
  }
  return $cells
}

proc changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::before $name] ||
                [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName] ||
                [lindex [dict get $::before $name] 1] ne [$inst getLocation]}]
}

# repair_design finds a violation on the extraction but buffers by its own
# wire model, which reads a net coupled to long parallel neighbours at a
# quarter of its extracted capacitance. Where the driver has no larger size
# (sg13g2_a22oi_1) or is an SRAM, the net stays over its limit. Each driver
# of a net still over a slew or capacitance limit gets a MASTER buffer
# beside it, which takes the long wire. Returns the number of buffers.
proc buffer_drivers_over_limits {master} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]

  set nets {}
  set lines 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name]} continue
    incr lines
    if {[string first / $name] < 0} {
      puts "port $name over its limit, left to the port buffer"
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "pin $name over its limit is not in the design"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$lines != $expected} {
    error "read $lines violations from report_check_types, expected $expected"
  }

  # The violator list leaves out a pin over its limit by less than about
  # 1 fF (an SRAM output at 64.4 fF against 64), which sign-off counts. The
  # worst pin of each check is therefore taken too when its slack is negative.
  set text ""
  if {$::env(DRIVE_WORST_PINS)} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -digits 5
    set text [sta::redirect_string_end]
  }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name] ||
        [string first / $name] < 0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "pin $name over its limit is not in the design"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }

  set count 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "net $name over its limit is driven by a port, left to the port buffer"
      continue
    }
    # The buffer is placed at the driver's pin, an SRAM's too, and takes
    # every load.
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell $master \
      -buffer_name drive_buffer]]
    puts "$name: $master [$buffer getName] beside [$driver getName]"
    incr count
  }
  return $count
}

# ---------------------------------------------------------------------------
# Views and report
# ---------------------------------------------------------------------------

proc stamp {path mark} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts -nonewline $channel "$mark Generated by flow/[file tail [info script]]\n$text"
  close $channel
}

# Database, DEF, netlist and GDS of NAME. The netlist leaves out the fill
# cells, which have no function.
proc write_views {name} {
  global build
  write_checkpoint $name
  write_def $build/$name.def
  stamp $build/$name.def "#"
  write_verilog -remove_cells $::env(FILL_CELLS) $build/$name.v
  stamp $build/$name.v "//"

  file delete $build/$name.gds
  exec klayout -zz -r [file join [file dirname [info script]] stream_gds.py] \
    -rd def_file=$build/$name.def -rd gds=$build/$name.gds -rd top=$::env(DESIGN) \
    -rd tech=$::env(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$::env(PLATFORM_DIR)/sg13g2.map \
    -rd lefs=[list $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)] \
    -rd cells=[list $::env(SC_GDS) $::env(SRAM_GDS)] >@ stdout 2>@ stderr
  if {![file exists $build/$name.gds]} {
    error "KLayout wrote no GDS"
  }
}

proc slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%8.3f %10.3f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Timing on the corner parasitics of checkpoint NAME and its electrical
# violations, both read by flow/report_timing.tcl in a session of its own;
# router and antenna counts, cells and utilization of this session
proc write_report {name path violations antennas} {
  global block build
  set timing $build/reports/${name}_timing.txt
  file delete $timing
  set ::env(REPORT_CHECKPOINT) $name
  set ::env(REPORT_TIMING_FILE) $timing
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
    [file join [file dirname [info script]] report_timing.tcl] >@ stdout 2>@ stderr
  if {![file exists $timing]} {
    error "flow/report_timing.tcl wrote no $timing"
  }
  set channel [open $timing r]
  set lines [read $channel]
  close $channel

  set core  [$block getCoreArea]
  set cells 0
  set fill  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::env(FILL_CELLS)} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  set report [open $path w]
  puts $report "# Generated by flow/[file tail [info script]], extracted parasitics of each corner;"
  puts $report "# timing and electrical lines read on $name by flow/report_timing.tcl in a session of its own"
  puts -nonewline $report $lines
  puts $report [format "%-28s %10s" "router violations" $violations]
  puts $report [format "%-28s %10d" "antenna violations" $antennas]
  puts $report [format "%-28s %10d" "cells and macros, no fill" $cells]
  puts $report [format "%-28s %10d" "fill cells" $fill]
  puts $report [format "%-28s %10.2f" "utilization %" [expr {100 * $area / (double([$core dx]) * [$core dy])}]]
  close $report
}
