# ===========================================================================
# pdn.tcl : VDD and VSS grid on Metal1, Metal5 and TopMetal1
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_scan

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

# Strap width and pitch follow from about 150 mW at the typical corner. Each
# TopMetal1 strap then carries under 5 mA of its 33 mA limit, and the Metal1
# rails and via stacks between straps drop a few millivolts, well inside the
# block's part of the 36 mV limit.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -spacing 35.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# Metal5 straps run east to west over each SRAM and cross its upright Metal4
# supply pins. The pitch puts VDD over both the periphery pins (VDD!, lowest
# 39 um) and the array pins (VDDARRAY!) in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Supply checks
# ---------------------------------------------------------------------------

set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$iterm getName]
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are not connected, among them [lindex $open 0]"
}

check_power_grid -net VDD -error_file $build/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build/reports/pdn_vss.rpt

write_checkpoint 4_pdn
