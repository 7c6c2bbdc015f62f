.. ===========================================================================
.. 07_sram_retune.rst : third full pass, SRAM clock tuned on extraction
.. ===========================================================================

=================================================
Run 07: third full pass, SRAM clock on extraction
=================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty
build folder on the flow of commit ``5bda000`` (RTL of ``112c468``). Its
changes against run 06 are in the finish stage: the SRAM clock branches are
tuned again on the route stage's extraction, and slew and capacitance are
repaired to 70% of the limits instead of 80%.

1 Flow
======

=====================  ==========  ==============================================
Stage                  Time        Result
=====================  ==========  ==============================================
synthesis              25 s        34,132 cells
placement              142 s       72 spare gates, 424 macro input buffers
scan stitching         66 s        16 chains
clock trees, repair    120 s       SRAM clock mean lead 0.843 ns (placement
                                   estimate)
routing                873 s       0 router violations, 0 antennas
finish and GDS         966 s       45,308 cells, 122,991 fill cells
=====================  ==========  ==============================================

In the finish stage the route stage's extraction put the SRAM clock pins
0.380 to 0.911 ns early (late arrivals). The branch delay fitted over the
12 branches was 0.190 ns plus 0.0375 ns per 100 um, and seven branches
moved, each predicted within 0.013 ns of the 0.75 ns target. The flow's own
final report read setup +0.482 ns slow, hold +0.053 ns slow and +0.032 ns
fast, 0 router violations, 0 antenna violations, 53.18% utilization.

2 Sign-off
==========

The verdict was ``SIGNOFF OPEN``: 28 checks passed, and the one open check,
electrical, is on the pending list::

    OPEN  electrical   15 of 19 items passed, 91 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst _43814_/A2 3.07 ns
           (at most 2.507), _43812_/Y 3.065 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           fanout8965/X 324.1 fF (at most 300)
    PASS  drc          3 of 3 items passed, 1944 s
    SIGNOFF OPEN hymettus_cbf (not signed off): 28 passed; open: electrical

with the same two items in ``scan_shift``. The main figures are given below.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
setup slack, func, slow            +0.245 ns (FFT rotator 1 product), TNS 0
setup slack, func, typical, fast   +2.055 ns, +2.389 ns
hold slack, func, slow, fast       +0.096 ns, +0.020 ns, TNS 0
setup slack, scan_shift, slow      +3.287 ns
DRC                                0 markers, 862 rules of the kit's deck
LVS                                match: 168,299 instances, 46,041 nets,
                                   780 ports
static IR drop                     0.280% on VDD, 0.268% on VSS
clock latency, skew, clk           2.246 ns mean, 0.731 ns skew at slow
port registers from the mean       0.380 ns at slow (684 registers, limit 0.5)
clock-pin slew, typical            64 ps (limit 150 ps)
power, workload, typical           145.3 mW, of which clock 52.6 mW
die, core                          2,250.24 x 1,508.22 um, 2,230.08 x
                                   1,485.54 um
utilization                        53.18%, 45,296 placed cells without fill
wire length                        2.70 m, 319,908 vias
coverage, mutants                  99.3% of lines, 98.4% of branches; 100%
=================================  ==============================================

The setup slack rose from +0.143 ns in run 06 to +0.245 ns: the map macro
write path that bound run 06 gained what the SRAM clock retune gave back.

3 The project's own checks
==========================

``make checks`` passed every check: the kept guard and sticky registers in
both netlists, the four-state reset check of the RTL and the synthesized
netlist, the scan flush of all 16 chains of the final netlist, the format
stage (+5.077 ns setup slack at slow, at least 2.5 ns), every requirement
target, and the self-test, in which each of its five cases made its check
fail. ``make check-targets``::

    SRAM clock offset   0.5 to 1.0 ns early, slow   PASS   slow -0.830 to -0.592 ns,
                                                           fast -0.367 to -0.278 ns
    switch strip density   below 55 %   PASS   48.5 %
    control corner density below 55 %   PASS   20.3 %

and starting utilization 46.04%, aspect 1.5012, clock skew of ``clk``
0.683 ns slow and 0.282 ns fast, insertion 1.931 to 2.615 ns slow and 0.889
to 1.171 ns fast (midway between early and late arrival).

4 Diagnosis and next steps
==========================

The two slew pins are the same net as in run 06: one ``sg13g2_a22oi_1`` of
the tap bank operand multiplexer drives 190 um to one ``sg13g2_a21oi_1``.
On a trial of this finish stage on run 06's routed database, a
``repair_design`` on the final database at nominal RC found it at 2.58 ns
and inserted a buffer on it, which suggests that a repair round on the final extraction would take it; that was not yet run.
That round needs a session of its own, since extraction in the same
session drops the router's patches. The capacitance pin is a fanout buffer
of placement repair at 324.1 fF against 300 fF. Closure should add that
second round as a scripted stage after the finish stage, on the final
database and its extraction.
