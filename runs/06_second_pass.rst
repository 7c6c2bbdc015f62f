.. ===========================================================================
.. 06_second_pass.rst : second full pass, make signoff from an empty folder
.. ===========================================================================

===============================================
Run 06: second full pass and whole sign-off
===============================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty
build folder on the flow of commit ``dc61ad3`` (RTL of ``112c468``). It
built every stage to GDS, wrote the clock tables of the final database,
ran the whole sign-off in both modes with every group, recorded its
figures in ``runs/signoff.csv``, and ran the project's own checks, which
at that point included the format stage check and the self-test of
commit ``641cc2c`` (both read what the run built and change none of it).

1 Flow
======

=====================  ==========  ==============================================
Stage                  Time        Result
=====================  ==========  ==============================================
synthesis              26 s        34,132 cells
floorplan, scan, grid  6 s         1,730 tie cells added for groups of loads
placement              144 s       72 spare gates, 424 macro input buffers,
                                   placed WNS +0.003 ns, no overflow
scan stitching         69 s        16 chains, 739 to 107 flops
clock trees, repair    102 s       SRAM clock pins 0.78 to 0.89 ns early
                                   (placement estimate, mean 0.828 ns)
routing                938 s       0 router violations, 0 antennas
finish and GDS         1,098 s     45,298 cells, 122,977 fill cells
=====================  ==========  ==============================================

The flow's own report of the final database read setup +0.480 ns at the
slow corner, hold +0.101 ns slow and +0.049 ns fast, and a utilization of
53.18% (OpenROAD extraction, nominal rules at both corners). The finish
stage's repair on the route stage's extraction found 17 slew, 1 fanout and
26 capacitance violations (14 buffers in 32 nets, 15 cells resized) and
inserted 344 hold buffers.

2 Sign-off
==========

The verdict was ``SIGNOFF FAIL``, 20 checks passed. Every check that failed
did so only because a row of the pending list of run 04 had nothing left
to fail (gatesim, crossings, grid, ir, drc, lvs, slack, clocks, record);
those rows are removed. The one open check was electrical::

    OPEN  electrical   13 of 19 items passed, 291 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst _43814_/A2 2.861 ns
           (at most 2.507), _43812_/Y 2.857 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
           u_tap_delay_line.new_sample[12]$_DFF_P_/Q 352.9 fF (at most 300),
           u_tap_delay_line.new_sample[1]$_DFF_P_/Q 315.2 fF (at most 300)
      fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
           u_tap_delay_line.new_sample[12]$_DFF_P_/Q 316.9 fF (at most 300)

with the same items in ``scan_shift``. The main figures are given below.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
setup slack, func, slow            +0.143 ns, ``u_register_port.access_write``
                                   to ``A_WEN`` of map macro 1
setup slack, func, typical, fast   +2.087 ns, +2.405 ns
hold slack, func, slow             +0.101 ns
hold slack, func, fast             +0.017 ns, ``dl_in[82]`` to its register
setup slack, scan_shift, slow      +3.346 ns
DRC                                0 markers, 862 rules of the kit's deck
LVS                                match: 168,275 instances, 46,025 nets,
                                   780 ports
static IR drop                     0.286% on VDD, 0.278% on VSS
clock latency, skew, clk           2.247 ns mean, 0.755 ns skew at slow
port registers from the mean       0.379 ns at slow (684 registers, limit 0.5)
clock-pin slew, typical            63 ps (limit 150 ps)
power, workload, typical           145.3 mW, of which clock 52.5 mW
die, core                          2,250.24 x 1,508.22 um, 2,230.08 x
                                   1,485.54 um
utilization                        53.18%, 45,286 placed cells without fill
wire length                        2.70 m, 319,743 vias
coverage, mutants                  99.3% of lines, 98.4% of branches; 100%
=================================  ==============================================

The setup slack fell from +0.300 ns in run 04 to +0.143 ns, on a path from
the register port's held write flag to the write enable of a map macro
across the switch column: the SRAM clock now leads by more, which takes
that much from the setup of every macro input, and the path now ends at a
macro input buffer.

3 The project's own checks
==========================

``make checks`` on this run: the kept guard and sticky registers in the
synthesized and the final netlist, the four-state reset check of the RTL
and the synthesized netlist, the scan flush of all 16 chains of the final
netlist, the format stage (+5.105 ns setup slack at slow, at least 2.5 ns)
and the self-test (each of its five cases made its check fail) passed.
``make check-targets`` failed one item of 16::

    SRAM clock offset   0.5 to 1.0 ns early, slow   FAIL   slow -0.946 to -0.379 ns,
        fast -0.411 to -0.156 ns, outside: u_map_store.map_2.macro,
        u_slot_switch.page_0.macro, u_slot_switch.page_1.macro

Its other items: starting utilization 46.04%, aspect 1.5012, final
utilization 53.18%, signal layers up to Metal5, straps on Metal5 and
TopMetal1 and nothing on TopMetal2, 16 chains traced, clock skew 0.702 ns
slow and 0.284 ns fast for ``clk``, insertion 1.938 to 2.641 ns slow, the
switch strip 48.3% and the control corner 20.3% dense, each with spare
gates of all six kinds and no clock leaf over six sinks.

4 Diagnosis
===========

The SRAM clock lead. After the tree the 12 pins were 0.78 to 0.89 ns early
on the placement estimate; after routing, 0.38 to 0.95 ns. The estimate
reads the registers' tree much slower than extraction (the tree stage's
late mean arrival of 2.745 ns on the estimate, against the sign-off's mean
clock arrival of 2.247 ns at slow),
while the SRAM branches are mostly repeaters, whose delay the estimate
gets nearly right, so the lead shrank most for the branches with the most
repeaters: those of the page macros and of map macro 2, which reach taps
near the core's centre from the east edge. The fix is to tune the branches
again on extraction, in the finish stage, before its repair.

The slew and capacitance misses lie on the tap-block operand multiplexers
(``new_sample`` registers and a21oi/a22oi gates near the northern tap
banks, 190 to 670 um from their loads). The finish stage repaired 26
capacitance violations on the route stage's extraction; these nets were
either under its 80% bar there or were made longer by its own rerouting.
Not yet traced.

5 What closure should try first
===============================

* Tune the SRAM clock branches on the route stage's extraction in the
  finish stage, from a fitted delay model of the branches.
* Repair slew and capacitance to 70% of the limits in the finish stage,
  and trace whether the nets above were rerouted longer.
* Keep the setup margin of the register port's write path to the map
  macros in view when the SRAM clock lead moves.
