.. ===========================================================================
.. 17_release_1_1.rst : release build of 1.1, base, ECO revisions, derivative
.. ===========================================================================

=================================================
Run 17: release build of 1.1, with the derivative
=================================================

Run 17 was ``make signoff NUM_THREADS=7 T8_SIGNOFF_ARGS=--record`` on a
clean clone of commit ``5fec055`` with an empty build folder, started at
01:09 on this host. It built the base, the rounding revision on the base's
routed database, the revision with both ECOs on the rounding revision's,
and beside them the derivative ``hymettus_cbf_t8`` (``make
t8-level-signoff``), with the sign-off, hand-off views and own checks of
each. Only the derivative's figures were recorded; the base's and the ECO
revisions' were judged by sign-off's record check against release 1.0.1's
rows. ``signoff run --release`` then ran in the same clone on the
derivative, the base and the revision with both ECOs. The lock check ran
in the project's folder and passed for both levels (1 of 1 item each).

The command ended at 04:03, after 2 h 55 min, with make's status 2,
because the derivative's ``make check-abstract`` failed at slow. Every
other part passed: the sign-off of every revision, the hand-off views of
the base, of the revision with both ECOs and of the derivative, the base's
own checks and their self-test, ``make check-abstract`` of the base and of
the revision with both ECOs at all three corners, the rotator products of
all four netlists, and the derivative's own checks.

An earlier build of the same kind (commit ``901bc6d``) was stopped in its
finish stages, because the derivative's finish stage had left the FFT
clock gates' scan enable 0.553 ns short of setup (below).

Verdicts
========

.. code-block:: text

   SIGNOFF PASS hymettus_cbf_t8: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hymettus_cbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL hymettus_cbf_rounding (not signed off): 21 passed; not run: lock, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, faults, record
   SIGNOFF PASS hymettus_cbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   --release, derivative: SIGNOFF PASS hymettus_cbf_t8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   --release, base:       SIGNOFF PASS hymettus_cbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   --release, both ECOs:  SIGNOFF PASS hymettus_cbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   FAIL abstract slow: 3 of 1506 port slacks differ from the flat block by more than 0.020 ns or are timed on one side only (hymettus_cbf_t8_slow.lib)

Figures
=======

The figures are sign-off's unless the row names another source. The
base's figures of run 15 are given for comparison.

==============================  ==================  ==================  ==================  ==================
Figure                          base, run 15        base, run 17        both ECOs, run 17   derivative, run 17
==============================  ==================  ==================  ==================  ==================
setup, slow (func)              +0.208 ns           +0.175 ns           +0.157 ns           +0.275 ns
setup, slow (scan_enable)       +0.208 ns           +0.167 ns           +0.157 ns           +0.275 ns
setup, typ                      +2.111 ns           +2.085 ns           +2.086 ns           +2.087 ns
setup, fast                     +2.434 ns           +2.418 ns           +2.419 ns           +2.415 ns
hold, slow                      +0.227 ns           +0.223 ns           +0.144 ns           +0.202 ns
hold, typ                       +0.114 ns           +0.099 ns           +0.086 ns           +0.089 ns
hold, fast                      +0.057 ns           +0.046 ns           +0.032 ns           +0.031 ns
setup, scan_shift, slow         +4.010 ns           +3.984 ns           +3.321 ns           +3.940 ns
synthesized cells               34,366              34,366              34,615              37,767
placed cells, no fill           45,197              45,197              45,303              49,157
utilization                     53.04%              53.04%              53.08%              52.67%
IR drop VDD / VSS               0.291% / 0.273%     0.293% / 0.272%     0.293% / 0.272%     0.218% / 0.208%
DRC markers, LVS                0, match            0, match            0, match            0, match
LVS instances                   168,632             168,650             168,720             182,255
clk skew, slow                  0.536 ns            0.525 ns            0.525 ns            0.536 ns
port skew, slow, worst mode     0.325 ns            0.319 ns            0.319 ns            0.270 ns
clock pin slew, typ             131 ps              127 ps              127 ps              51 ps
power, workload, typ            144.6 mW            144.6 mW            144.7 mW            154.9 mW
==============================  ==================  ==================  ==================  ==================

The ECO revisions added 144 cells and removed 62 (rounding) and added 34
and removed 13 (hop guard), with none moved or resized, as in run 15. The
rounding revision read setup +0.176 ns (func) and hold +0.046 ns at fast.

The base's placement and tree stage reports equal run 15's, line for line,
but its route stage came out slightly different (setup +0.205 ns against
+0.216, 44,930 instances against 44,931), and the stages after it
followed: finish +0.164 ns against +0.208, and sign-off +0.167 ns. The
stopped build on ``901bc6d``, started the same way an hour earlier, gave
run 15's route report exactly. The route stage's inputs did not change
between the two builds, so the route stage is not exactly repeatable on
this host at seven threads, by about 0.01 ns at the route stage. Sign-off's
record check passed on the base (21 items) and on the revision with both
ECOs against release 1.0.1's rows.

The derivative
==============

The derivative's placement, tree and route stage reports equal run 16's
line for line. Its own checks in the build, from
``build/hymettus_cbf_t8/release.log``, are given below.

.. code-block:: text

   PASS xcheck rtl
   PASS xcheck netlist
   SCAN PASS 16 chains, 1019 shifts
   check-targets: every target met
   PASS format stage: worst setup slack 5.020 ns at the slow corner (at least 2.5 ns), 32 start and 26 end pins
   PASS abstract typ: 1506 port slacks of hymettus_cbf_t8_typ.lib within 0.020 ns of the flat block
   PASS abstract fast: 1506 port slacks of hymettus_cbf_t8_fast.lib within 0.020 ns of the flat block
   PASS check-products: 100 product bits of u_fft32_sdf.rotator1 (50 operand bits free) equal the RTL in build/hymettus_cbf_t8/1_synth.v
   PASS check-products: 100 product bits of u_fft32_sdf.rotator3 (40 operand bits free) equal the RTL in build/hymettus_cbf_t8/1_synth.v

``make check-targets`` read a starting utilization of 46.11% with 14
macros, 16 chains of 109 to 763 flops, the SRAM clock lead 0.520 to 0.819
ns early at slow, and in the switch strip 54.4% density with 48 spare
gates (8 of each kind, as on the base), every clock leaf at six sinks or
fewer. The format stage keeps +5.020 ns of setup slack for the rounding
change. Coverage read 99.3% of lines and 98.4% of branches, and the
mutants were caught at 100% in both draws. ``rtl`` left 123 of 37,194
compare points to random cycles, all products of rotators 1 (76) and 3
(47), which ``make check-products`` proved on the same netlist.

The slow model failed ``make check-abstract`` by a picosecond on three
ports. Every output group's worst port is pessimistic in the model, by 13
to 18 ps, and ``scan_out[7]``, ``[8]`` and ``[9]`` by 20.3 to 21.0 ps:

.. code-block:: text

   scan_out             setup  scan_out[7]           2.214      2.193     -0.021
   fault: scan_out[9] setup slack 2.294 ns in the model, 2.315 ns flat
   fault: scan_out[8] setup slack 2.275 ns in the model, 2.295 ns flat
   fault: scan_out[7] setup slack 2.193 ns in the model, 2.214 ns flat

The inputs agree within 8 ps. The model's header gives ``clk`` a
transition of 0.2990 ns at slow, against 0.2637 ns on the base in run 15,
and the mean register clock arrival is 2.095 ns at slow. The cause of the common
output offset was not found in this run. The item is listed as
``t8-abstract-slow`` in ``signoff/pending``.

The derivative's hand-off views were written to
``build/hymettus_cbf/handoff/`` under their own names, because the calling
make exports the base's ``HANDOFF_DIR`` and the derivative's level kept
it. The base's own views and checks ran later in the same folder, after
the derivative's check had ended. The derivative's settings set their own
folder since this run.

The derivative's GDS from the build, metals and cell outlines only, is
shown below (``make t8-picture``). The tap banks stand in four rows at the
west with the gap between their columns, and the switch column at the
east.

.. image:: 17_layout_t8.png

The scan enable of the FFT clock gates
======================================

In the build on ``901bc6d`` the derivative's finish stage read, in its own
closing report on the finish extraction::

   setup, slow                    -0.553     -1.421

The worst paths ran from ``scan_en`` to the ``SCE`` pins of the FFT delay
line clock gates. The finish stage's ``repair_design`` had split the
scan enable net of ``place8071`` for capacitance with ``sg13g2_buf_1``
fanout buffers, each driving eight to twelve pins over 0.20 to 0.23 pF of
routed wire (slew 1.27 to 1.45 ns), and its ``repair_timing -setup``
reported no violation, since a net that a repair creates has no parasitics
until it is routed (EST-0027). The fix has two parts: the repair stage
now repairs setup on the finish stage's extraction as well, and the
derivative's routed repairs use no ``sg13g2_buf_1`` (``ROUTED_DONT_USE``).
The repair stage with the first part alone, run on the base's finish
database of the stopped build, wrote a final report equal to run 15's line for line. On
the derivative the first part alone left -0.096 ns, from another
``sg13g2_buf_1`` of the repair stage's own; with both, the finish stage
read +0.277 ns and the repair stage +0.275 ns.

Stage times at 7 threads
========================

The stage times of the derivative, beside the base's in the same build,
are given in the following table.

================================  ========  ========
Stage                             base s    t8 s
================================  ========  ========
synthesis                         28        32
placement                         225       160
scan stitch                       73        76
clock tree                        146       140
route                             1,724     1,618
finish                            1,012     1,125
repair                            578       605
derivative's sign-off             --        3,184
================================  ========  ========

Not checked
===========

The derivative's slow model is 1 ps outside the 20 ps of the hand-off
check on three ports, so release 1.1 is not tagged.
