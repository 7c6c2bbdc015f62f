# ===========================================================================
# scan.tcl : scan flop replacement ahead of the power grid
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 2_floorplan

# scan_replace must run before the power grid exists, since it crashes on a
# database with one on IHP. Chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

set plain {}
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops were not replaced, among them [lindex $plain 0]"
}
puts "scan flops: $scan"

write_checkpoint 3_scan
