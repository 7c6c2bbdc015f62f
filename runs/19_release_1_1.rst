.. ===========================================================================
.. 19_release_1_1.rst : release build of 1.1, base, ECO revisions, derivative
.. ===========================================================================

==================================
Run 19: release build of 1.1
==================================

Run 19 was ``make signoff NUM_THREADS=7 T8_SIGNOFF_ARGS=--release`` on a
clean clone of commit ``542041c`` with an empty build folder, started at
06:57 on this host. It built the base, the rounding revision on the
base's routed database, the revision with both ECOs on the rounding
revision's, and beside them the derivative ``hymettus_cbf_t8`` (``make
t8-level-signoff``), with the sign-off, hand-off views and own checks of
each. The derivative's sign-off run was its release run. No figure was
recorded: sign-off's record check judged the base and the revision with
both ECOs against release 1.0.1's rows and the derivative against run
17's. ``signoff run --release`` ran in the same clone on the base and on
the revision with both ECOs, beside the build's last steps. The lock
check ran in the project's folder and passed for both levels (2 of 2
items each).

The command exited 0 at 09:18, after 2 h 21 min. Every part passed: the
sign-off of every revision, the hand-off views of the base, of the
revision with both ECOs and of the derivative (in
``build/hymettus_cbf_t8/handoff/``), every project check of each block
with the base's self-tests, and the rotator products of all four
netlists.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS hymettus_cbf_t8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS hymettus_cbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL hymettus_cbf_rounding (not signed off): 21 passed; not run: lock, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, faults, record
   SIGNOFF PASS hymettus_cbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   --release, base:       SIGNOFF PASS hymettus_cbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   --release, both ECOs:  SIGNOFF PASS hymettus_cbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures
=======

The figures are sign-off's unless the row names another source.

==============================  ==================  ==================  ==================  ==================
Figure                          base, run 19        both ECOs, run 19   derivative, run 17  derivative, run 19
==============================  ==================  ==================  ==================  ==================
setup, slow (func)              +0.175 ns           +0.157 ns           +0.275 ns           +0.275 ns
setup, slow (scan_enable)       +0.167 ns           +0.157 ns           +0.275 ns           +0.275 ns
setup, typ                      +2.085 ns           +2.086 ns           +2.087 ns           +2.075 ns
setup, fast                     +2.418 ns           +2.419 ns           +2.415 ns           +2.404 ns
hold, slow                      +0.223 ns           +0.144 ns           +0.202 ns           +0.239 ns
hold, typ                       +0.099 ns           +0.086 ns           +0.089 ns           +0.125 ns
hold, fast                      +0.046 ns           +0.032 ns           +0.031 ns           +0.053 ns
setup, scan_shift, slow         +3.984 ns           +3.321 ns           +3.940 ns           +3.940 ns
synthesized cells               34,366              34,615              37,767              37,767
placed cells, no fill           45,197              45,303              49,157              49,158
utilization                     53.04%              53.08%              52.67%              52.68%
IR drop VDD / VSS               0.293% / 0.272%     0.293% / 0.272%     0.218% / 0.208%     0.218% / 0.208%
DRC markers, LVS                0, match            0, match            0, match            0, match
LVS instances                   168,650             168,720             182,255             182,256
clk skew, slow                  0.525 ns            0.525 ns            0.536 ns            0.537 ns
port skew, slow, worst mode     0.319 ns            0.319 ns            0.270 ns            0.271 ns
clock pin slew, typ             127 ps              127 ps              51 ps               51 ps
power, workload, typ            144.6 mW            144.7 mW            154.9 mW            154.9 mW
==============================  ==================  ==================  ==================  ==================

The base's and the ECO revisions' figures equal run 17's. The ECO
revisions added 34 cells and removed 13 (hop guard), with none moved or
resized, as in runs 15 and 17. The base's route stage came out as in run
17 (run 18's as in run 15), so the stages that follow gave run 17's
reports.

The derivative's route stage came out as in run 17, and its finish stage
read setup +0.276 ns and hold -0.011 ns at fast, as there. The two-round
repair stage then changed 15 cells in its first round and 1 in its
second, and closed at setup +0.275 ns and hold +0.239 ns at slow and
+0.053 ns at fast, 22 ps more hold at fast than run 17's one round. The
flow's final report equals sign-off's figures.

Own checks
==========

The derivative's own checks in the build, from
``build/hymettus_cbf_t8/release.log``:

.. code-block:: text

   PASS xcheck rtl
   PASS xcheck netlist
   SCAN PASS 16 chains, 1019 shifts
   check-targets: every target met
   PASS format stage: worst setup slack 5.020 ns at the slow corner (at least 2.5 ns), 32 start and 26 end pins
   PASS abstract slow: 1506 port slacks of hymettus_cbf_t8_slow.lib within 0.020 ns of the flat block
   PASS abstract typ: 1506 port slacks of hymettus_cbf_t8_typ.lib within 0.020 ns of the flat block
   PASS abstract fast: 1506 port slacks of hymettus_cbf_t8_fast.lib within 0.020 ns of the flat block
   PASS check-products: 100 product bits of u_fft32_sdf.rotator1 (50 operand bits free) equal the RTL in build/hymettus_cbf_t8/1_synth.v
   PASS check-products: 100 product bits of u_fft32_sdf.rotator3 (40 operand bits free) equal the RTL in build/hymettus_cbf_t8/1_synth.v

``make check-targets`` read a starting utilization of 46.11% with 14
macros, 16 chains of 109 to 763 flops, the SRAM clock lead 0.519 to 0.818
ns early at slow, and in the switch strip 54.4% density with 48 spare
gates, every clock leaf at six sinks or fewer. Coverage read 99.3% of
lines and 98.4% of branches, and the mutants were caught at 100% in both
draws. ``rtl`` left 123 of the derivative's 11,641 registers to random
cycles, 119 of the base's 11,270 and 122 of the 11,277 of the revision
with both ECOs, all products of the FFT rotators, which ``make
check-products`` proved on every netlist.

The base's own checks passed as in run 17: kept bits, four-state reset
check, scan flush of 16 chains (11,182 flops, 995 shifts), every target,
the format stage at +4.950 ns, the frozen grid and macros of both ECO
revisions, and the self-test of each check, in which each check failed on
its broken input.

``make check-abstract``, worst port difference (model less flat) at each
corner:

==========================  ========================  ========================  ========================
Block                       slow                      typical                   fast
==========================  ========================  ========================  ========================
base                        -15 ps, ``hop_strobe``    -9 ps, ``hop_strobe``     -7 ps, ``hop_strobe``
both ECOs                   -16 ps, ``hop_strobe``    -9 ps, ``hop_strobe``     -7 ps, ``hop_strobe``
derivative                  -8 ps, ``hop_strobe``     -7 ps, ``hop_strobe``     -10 ps, ``ddc_data[134]``
==========================  ========================  ========================  ========================

Every worst port of the base and the revision with both ECOs is a setup
slack, and the derivative's at fast a hold slack. Every output group of
the derivative lies within 3 ps at slow. Run 17's slow model of the
derivative had read -21 ps at ``scan_out[7]``.

Stage times at 7 threads
========================

================================  ========  ========
Stage                             base s    t8 s
================================  ========  ========
synthesis                         21        24
placement                         176       137
scan stitch                       52        51
clock tree                        118       118
route                             1,606     1,508
finish                            554       622
repair, first round               314       335
repair, second round and views    96        457
================================  ========  ========

The stage times ran beside each other's and the other level's sign-off,
so they vary from build to build.

Not checked
===========

The base's and the ECO revisions' figures were not recorded again; the
record check compared them with release 1.0.1's rows. The ECO finish
stage has one repair round, whose buffers are judged without wires.
