# ===========================================================================
# report_timing.tcl : timing lines of a stage's closing report
# ===========================================================================

# A stage that reroutes and extracts again keeps the port budgets' reference
# register that its SDC picked on the extraction that the stage started
# from (flow/routed.tcl, load_extracted). Its closing report is therefore
# read here, in a session of its own, on the extraction that the stage
# wrote, as sign-off and the next stage read it.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
load_extracted $::env(REPORT_CHECKPOINT)

set report [open $::env(REPORT_TIMING_FILE) w]
puts $report [format "%-28s %8s %10s" check "WNS ns" "TNS ns"]
puts $report [format "%-28s %s" "setup, slow" [slack slow max]]
foreach corner $::env(CORNERS) {
  puts $report [format "%-28s %s" "hold, $corner" [slack $corner min]]
}
puts $report ""
puts $report [format "%-28s %10d" "slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-28s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
close $report
