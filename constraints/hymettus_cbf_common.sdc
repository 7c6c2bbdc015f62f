# ===========================================================================
# hymettus_cbf_common.sdc : margins, port budgets and crossings of every mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

# Each port meets a register of the neighbouring slice or of the chip over a
# short wire. A buf_4 drives every input, clocks included, and 10 fF (an input
# pin and about 50 um of wire) loads every output.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Down-converter lanes
set lanes [get_ports ddc_*]
set_input_delay {*}$clk_outside -max 3.2 $lanes
set_input_delay {*}$clk_outside -min 0.0 $lanes

# Routed stream
set stream [get_ports out_*]
set_output_delay {*}$clk_outside -max 3.6 $stream
set_output_delay {*}$clk_outside -min 0.0 $stream

# Downlink bus
set_input_delay  {*}$clk_outside -max 2.9 [get_ports dl_in*]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports dl_in*]
set_output_delay {*}$clk_outside -max 2.9 [get_ports dl_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports dl_out*]

# Hop strobe
set_input_delay {*}$clk_outside -max 3.9 [get_ports hop_strobe]
set_input_delay {*}$clk_outside -min 0.0 [get_ports hop_strobe]

# Register port
set requests [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set answers  [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside -max 16.0 $requests
set_input_delay  {*}$reg_outside -min 0.0  $requests
set_output_delay {*}$reg_outside -max 16.0 $answers
set_output_delay {*}$reg_outside -min 0.0  $answers

# Scan
# The tester drives and strobes the scan pins at 40% of the shift cycle, as
# the host does the register port. Functional mode keeps the same fraction of
# each clock, so that the chain ends and the scan enable tree close at speed.
# Chains 0 to 14 shift on clk and chain 15 on reg_clk. The scan enable counts
# from clk alone, and the crossing bound below covers its reach into chain 15.
set clk_scan [expr {0.4 * [get_property [get_clocks clk] period]}]
set reg_scan [expr {0.4 * [get_property [get_clocks reg_clk] period]}]
set clk_chains {}
set clk_ends   {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_chains [get_ports "scan_in\[$chain\]"]
  lappend clk_ends   [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max $clk_scan $clk_chains
set_input_delay  {*}$clk_outside -min 0.0       $clk_chains
set_output_delay {*}$clk_outside -max $clk_scan $clk_ends
set_output_delay {*}$clk_outside -min 0.0       $clk_ends
set_input_delay  {*}$reg_outside -max $reg_scan [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0.0       [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $reg_scan [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0.0       [get_ports {scan_out[15]}]
set_input_delay  {*}$clk_outside -max $clk_scan [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0.0       [get_ports scan_en]

# ---------------------------------------------------------------------------
# Resets and test mode
# ---------------------------------------------------------------------------

set asynchronous [get_ports {rst_n reg_rst_n test_mode}]

# The resets and test_mode are asynchronous to both clocks and reach only flop
# reset pins and the reset synchronizers. One clk period bounds them, so every
# flop sees an assertion within the shortest specified reset of 4 clk cycles.
set_max_delay 7.1428 -ignore_clock_latency -from $asynchronous

# No hold or removal check from these pins: they change with no relation to
# either clock, and release reaches the flops through the synchronizers.
set_false_path -hold -from $asynchronous

# ---------------------------------------------------------------------------
# Register port crossings
# ---------------------------------------------------------------------------

# reg_clk to clk: the request toggle enters a two-stage synchronizer while the
# held address and write data stay still. One clk period bounds the toggle and
# the words, so the words have settled when the synchronized toggle uses them.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# No hold check from reg_clk to clk: the synchronizer and the held words take
# care of the sampling phase.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge toggle and the held read data, which reg_clk
# uses two cycles after the toggle arrives. One clk period keeps them well
# inside that.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# No hold check from clk to reg_clk, for the same reason as the other way.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
