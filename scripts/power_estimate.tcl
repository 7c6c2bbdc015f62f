# ===========================================================================
# power_estimate.tcl : workload power of one checkpoint at typical
# ===========================================================================

set_thread_count $::env(ESTIMATE_THREADS)
set out $::env(ESTIMATE_OUT)

proc fail {message} {
  puts "FAIL power-estimate: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------

read_liberty $::env(ESTIMATE_LIB)

# OpenSTA spreads activity from inputs and register outputs only, and the
# SRAM model declares no register, so the SAIF activity of the read data
# and of every pin behind it up to the next flops would be dropped. A copy
# of the SRAM model declares a register clocked by A_CLK that drives
# A_DOUT, which changes no timing or power table.
set channel [open $::env(ESTIMATE_SRAM_LIB) r]
set sram_text [read $channel]
close $channel
set register "\n\\1\nff (IQ, IQN) {\n  clocked_on : \"A_CLK\" ;\n  next_state : \"A_MEN\" ;\n}"
if {[regsub {\n(memory\s*\(\)\s*\{[^\}]*\})} $sram_text $register sram_text] != 1} {
  fail "no memory group in [file tail $::env(ESTIMATE_SRAM_LIB)]"
}
if {[regsub {(pin\s*\(A_DOUT\[31:0\]\)\s*\{)} $sram_text "\\1\n    function : \"IQ\" ;" sram_text] != 1} {
  fail "no A_DOUT\[31:0\] pin group in [file tail $::env(ESTIMATE_SRAM_LIB)]"
}
set sram_lib $out/[file rootname [file tail $::env(ESTIMATE_SRAM_LIB)]]_register.lib
set channel [open $sram_lib w]
puts -nonewline $channel $sram_text
close $channel
read_liberty $sram_lib

read_db $::env(ESTIMATE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# The SDC picks its port budgets' reference register when it is read, so a
# routed checkpoint's extraction is read first, as the flow does. The tree
# checkpoint is routed globally after the SDC, since the router finds the
# clock nets from it.
if {$::env(ESTIMATE_SPEF) ne ""} {
  set parasitics "extracted, [file tail $::env(ESTIMATE_SPEF)]"
  read_spef $::env(ESTIMATE_SPEF)
  read_sdc $::env(ESTIMATE_SDC)
} else {
  set parasitics "global route"
  read_sdc $::env(ESTIMATE_SDC)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)
  global_route -congestion_report_file $out/congestion.rpt
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
}
set_propagated_clock [all_clocks]

# Drivers without parasitics are unconnected outputs and unused ports.
report_parasitic_annotation > $out/parasitics.txt
set channel [open $out/parasitics.txt r]
set parasitic_report [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $parasitic_report -> unannotated_drivers]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}

# Clocks as the checkpoint's own constraints define them
set channel [open $::env(ESTIMATE_CHECKPOINT_SDC) r]
set written [read $channel]
close $channel
set matched 0
foreach {line name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $written] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "the checkpoint's clock $name is not in [file tail $::env(ESTIMATE_SDC)]"
  }
  if {abs([get_property $clock period] - $period) > 1e-4} {
    fail "clock $name has period [get_property $clock period] ns, the checkpoint's $period ns"
  }
  incr matched
}
if {$matched == 0 || $matched != [llength [all_clocks]]} {
  fail "the checkpoint defines $matched clocks, the constraints [llength [all_clocks]]"
}
if {abs([get_property [get_clocks clk] period] - $::env(CLK_PERIOD)) > 1e-4} {
  fail "clk has period [get_property [get_clocks clk] period] ns, the bench ran at $::env(CLK_PERIOD) ns"
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

read_saif -scope $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_SAIF)

# Clock pins count too. The SAIF annotates them, although OpenSTA takes the
# activity of an ideal clock net from the clock definition.
report_activity_annotation > $out/annotation.txt
set channel [open $out/annotation.txt r]
set annotation_report [read $channel]
close $channel
set annotated 0
set pins 0
foreach line [split $annotation_report \n] {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      incr annotated $count
    }
  } elseif {[string trim $line] ne ""} {
    fail "report_activity_annotation line '$line' is not understood"
  }
}
if {$pins == 0} {
  fail "report_activity_annotation counted no pins"
}
set fraction [expr {double($annotated) / $pins}]
if {$fraction < $::env(ESTIMATE_MINIMUM_ANNOTATED)} {
  fail [format "%.4f of %d pins annotated from the SAIF under %s, at least %s needed" \
    $fraction $pins $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_MINIMUM_ANNOTATED)]
}

# Activity as the power calculation uses it. Pins on an ideal clock net take
# the clock's own figure. A signal pin that the propagation never reaches
# reads as unknown and is counted without any activity.
set origins [dict create]
foreach pin [concat [get_pins */*] [get_ports *]] {
  if {[get_property $pin direction] ni {power ground internal}} {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
if {[dict exists $origins unknown]} {
  fail "[dict get $origins unknown] signal pins have no activity in the power calculation ($origins)"
}

# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------

# A clock cell drives a clock net: tree and split buffers, clock gates and
# the SRAM clock repeaters. Its figure holds its output nets' switching.
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
set clock_list [open $out/clock_cells.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set clock_power 0.0
set clock_cells 0
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table [join [list $name [get_property $instance ref_name] $internal $switching $leakage $total] \t]
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      puts $clock_list $name
      set clock_power [expr {$clock_power + $total}]
      incr clock_cells
      break
    }
  }
}
close $table
close $clock_list
if {$clock_cells == 0} {
  fail "no cell drives a clock net"
}

# ---------------------------------------------------------------------------
# Design power
# ---------------------------------------------------------------------------

report_power > $out/report_power.txt
set channel [open $out/report_power.txt r]
set power_report [read $channel]
close $channel
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\[-+.e0-9\]+\\s.*$" $power_report line]} {
    fail "report_power has no $group line"
  }
  lappend groups $line
}

# Design totals: internal, switching, leakage and total first
set total [lindex [sta::design_power $scene] 3]
if {![string is double -strict $total] || $total <= 0.0} {
  fail "total power is '$total'"
}

set summary [open $out/summary.txt w]
puts $summary [format "%-20s %s" checkpoint $::env(ESTIMATE_CHECKPOINT)]
puts $summary [format "%-20s %s" parasitics $parasitics]
puts $summary [format "%-20s %d" unannotated_drivers $unannotated_drivers]
puts $summary [format "%-20s %s" window_ns $::env(ESTIMATE_WINDOW)]
puts $summary [format "%-20s %.4f" annotated $fraction]
puts $summary [format "%-20s %d of %d" annotated_pins $annotated $pins]
puts $summary [format "%-20s %s" activity_origins $origins]
puts $summary [format "%-20s %.3f" total_mw [expr {1e3 * $total}]]
puts $summary [format "%-20s %.3f" clock_mw [expr {1e3 * $clock_power}]]
puts $summary [format "%-20s %d" clock_cells $clock_cells]
puts $summary ""
puts $summary "report_power (W)"
puts $summary [join $groups \n]
close $summary
