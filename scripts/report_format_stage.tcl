# ===========================================================================
# report_format_stage.tcl : setup slack of the output format stage
# ===========================================================================

# The rounding change needs at least 2.5 ns of setup slack at the slow
# corner from the product registers (kept_*, guard_*, sticky_*) of the
# switch to the output data register. This reads the final database with
# its extracted parasitics at the slow corner and prints the worst slack,
# and fails below FORMAT_MIN_SLACK (2.5 ns) or when no such path is found.
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
load_checkpoint 6_final
read_spef $build/6_final_slow.spef

set from [get_pins -quiet {u_slot_switch.kept_*/CLK u_slot_switch.guard_*/CLK u_slot_switch.sticky_*/CLK}]
set to   [get_pins -quiet {u_slot_switch.out_data*/D}]
if {![llength $from] || ![llength $to]} {
  puts "FAIL format stage: [llength $from] product register clock pins, [llength $to] output data pins found"
  exit 1
}
set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
if {![llength $paths]} {
  puts "FAIL format stage: no timed path from the product registers to out_data"
  exit 1
}
set path  [lindex $paths 0]
set slack [sta::time_sta_ui [$path slack]]
report_checks -from $from -to $to -path_delay max -digits 3 -format full
set minimum [expr {[info exists ::env(FORMAT_MIN_SLACK)] ? $::env(FORMAT_MIN_SLACK) : 2.5}]
set verdict [expr {$slack >= $minimum ? "PASS" : "FAIL"}]
puts [format "%s format stage: worst setup slack %.3f ns at the slow corner (at least %s ns), %d start and %d end pins" \
  $verdict $slack $minimum [llength $from] [llength $to]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
