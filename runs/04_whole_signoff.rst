.. ===========================================================================
.. 04_whole_signoff.rst : GDS of the first full pass and its whole sign-off
.. ===========================================================================

=====================================================
Run 04: GDS of the first full pass, whole sign-off
=====================================================

The flow of commit ``af60bcc`` was run from an empty build folder to GDS
with 8 threads (``make final picture NUM_THREADS=8``, RTL of ``112c468``).
The whole sign-off then read its final database, GDS and synthesized
netlist in both modes, every group, with the functional mode's test pins
held by case analysis (commit ``c2b667d``)::

    signoff run signoff/hymettus_cbf.toml -j 8 --record

1 Flow
======

The stage times and the flow's own report (``reports/final.txt``, OpenROAD
extraction with the nominal rules at both corners) are given below.

=====================  ==========  ==================================
Stage                  Time        Result
=====================  ==========  ==================================
synthesis              19 s        34,132 cells (sign-off count)
floorplan, scan, grid  7 s         core 2,229.12 x 1,485.54 um
placement              140 s       no global-route overflow
scan stitching         58 s        16 chains
clock trees, repair    55 s        SRAM clock offset -0.676 ns mean
routing                1,055 s     0 router violations, 0 antennas
finish and GDS         650 s       43,938 cells, 123,491 fill cells
=====================  ==========  ==================================

The flow's final figures were setup +0.515 ns at the slow corner, hold
+0.181 ns slow and +0.039 ns fast, and a utilization of 52.09%.

2 Sign-off
==========

The verdict was ``SIGNOFF FAIL``: 20 checks passed, and every check that
failed did so only because a row of ``signoff/pending`` had nothing left
to fail, except two open checks. The tool's lines for those two were::

    OPEN  electrical   7 of 19 items passed, 216 s
      fail slew/func/slow_1p08V_125C: 107 pins over; worst
           u_tap_delay_line.tap_bank_0.macro/A_DIN[23] 1.374 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 66 pins over; worst
           u_tap_delay_line.tap_bank_2.macro/A_DOUT[22] 214.9 fF (at most 64)
    OPEN  gatesim      0 of 24 items passed, 710 s
      fail synth/test=workload,seed=1: fails from ones: BENCH FAIL cycle 0:
           reg_ack high while reg_rst_n is low

and the rows that no longer failed were::

    FAIL  grid      fail pending/pins: nothing fails under the pending row
    FAIL  crossings fail pending/reset/*: nothing fails under the pending row
    FAIL  slack     fail pending/hold/*: nothing fails under the pending row
    FAIL  clocks    fail pending/*: nothing fails under the pending row
    FAIL  ir        fail pending/run: nothing fails under the pending row
    FAIL  drc       fail pending/*: nothing fails under the pending row
    FAIL  lvs       fail pending/*: nothing fails under the pending row

The main figures of the run are given in the following table.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup slack, func, slow            +0.300 ns (FFT rotator 1 product)
hold slack, func, fast             +0.012 ns (``dl_in[36]`` to its register)
setup slack, scan_shift, slow      +3.647 ns
DRC                                0 markers, 862 rules of the kit's deck
LVS                                match: 167,429 instances, 44,646 nets,
                                   780 ports
static IR drop                     0.374% on VSS, 0.327% on VDD
clock skew, clk                    0.739 ns; port registers 0.171 ns from
                                   the mean (limit 0.5 ns with macros)
clock-pin slew, typical            102 ps (limit 150 ps)
power, workload, typical           135.4 mW (clock 43.3 mW)
die, core                          2,249.28 x 1,508.22 um, 2,229.12 x
                                   1,485.54 um
utilization                        52.09%
wire length                        2.63 m, 317,916 vias
=================================  ==========================================

The crossings check passed once ``func`` held ``test_mode`` and
``scan_en`` at 0: the reset chains then have the synchronizer form, and
``test_mode`` is no crossing of the functional mode. Equivalence with the
synthesized netlist and with the RTL passed; the RTL comparison rests on
random cycles for 124 of 35,792 points (the FFT rotators' products).

3 Diagnosis
===========

Slew at the macro inputs (107 pins at slow). One net feeds the same input
bit of several tap banks across the tap block, for example ``A_DIN[10]``
of banks 0 to 3 from one buffer 300 to 400 um away. Placement repair meets
the driver's own slew limit, but the far macro pins allow only 0.595 ns,
and nothing repaired the routed nets. In the same run, tie cells shared by
the bit-mask pins of two macros gave ``A_BM`` 1.52 ns after the tree.

Capacitance at the macro outputs (66 pins at slow, ``A_DOUT`` up to
215 fF against 64 fF). The read word drives capture registers and the
bank multiplexers over long wires, and no repair ran on routed wires.

Gate-level simulation (24 of 24 runs). Only the runs that start every flop
at one failed. The bench held both resets low from time 0, and the clock
variables took their first value at time 0, which the monitors counted as a
falling edge. The cell models clear a flop on the falling edge of its reset
pin, so flops that start at one were not yet cleared at that first sample.

4 What closure tried first
==========================

In the order of the commits that follow this run:

* the bench drives the resets low 1 ns into the run and its monitors skip
  time 0 (commit ``10d755b``; gatesim then passed 24 of 24 on this run's
  synthesized and final netlists, ``signoff run --only bench,gatesim``);
* tie cells of macro pins in groups of four along one macro edge;
* slew and capacitance repair after the tree and after global routing, and
  a repair on the routed design's extraction to 80% of the limits, with
  setup to +0.1 ns and the touched nets rerouted (``flow/finish.tcl``);
* a buffer at every signal-driven macro input (commit ``4864ca7``), since
  the repairs above still left 52 pins over at slow in trial run 05
  (1.703 ns on ``A_DIN[10]`` of banks 1 and 3);
* the plan's spare gates and six-sink clock leaves, and SRAM clock branches
  with repeaters that reach the trunk's early taps, since the clock tables
  of this run put the page and map macros 0.456 to 0.483 ns early, outside
  the plan's 0.5 to 1.0 ns.

The project's target check (``make check-targets``) on this run's final
database failed five items: the SRAM clock offset (slow -0.810 to
-0.456 ns), no spare gates in the switch strip or the control corner, and
89 and 33 clock leaves of more than six sinks there. Each is met by the
commits above in the run that follows.
