.. ===========================================================================
.. 15_release_1_0_1.rst : release run of 1.0.1, base and both ECO revisions
.. ===========================================================================

==========================================
Run 15: release 1.0.1 from one clean build
==========================================

Run 15 was ``make signoff NUM_THREADS=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit ``999256d`` with an empty build folder. It built the base
revision to GDS, the rounding revision on the base's routed database, the
revision with both ECOs on the rounding revision's, the hand-off views of
the base and of the revision with both ECOs, the sign-off of every
revision and the project's own checks. The command exited 0 after 2 h 26
min (15:20 to 17:46 on this host). ``signoff run --release`` then ran on
the base and on the revision with both ECOs in the same clone. The clone
lay outside the project's folder, so sign-off's lock check ran on its own
in the project's folder and passed (2 of 2 items). The scan flush of the
revision with both ECOs was run afterwards in the clone by ``make
scan-shift BUILD_DIR=build/eco_hop_guard``, since ``make checks`` flushes
the base's netlist only.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS hymettus_cbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL hymettus_cbf_rounding (not signed off): 21 passed; not applicable: record; not run: lock, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, faults
   SIGNOFF PASS hymettus_cbf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   --release, base:      SIGNOFF PASS hymettus_cbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   --release, both ECOs: SIGNOFF PASS hymettus_cbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: exit 0

The rounding revision passed function, logic, timing, placement and goals
(its cells added 144 of at most 250, moved 0 of at most 450).

Figures against run 13
======================

The figures are sign-off's unless the row names another source.

==============================  ==================  ==================  ==================  ==================
Figure                          base, run 13        base, run 15        both ECOs, run 13   both ECOs, run 15
==============================  ==================  ==================  ==================  ==================
setup, slow                     +0.174 ns           +0.208 ns           +0.170 ns           +0.188 ns
setup, typ                      +2.069 ns           +2.111 ns           +2.070 ns           +2.113 ns
setup, fast                     +2.408 ns           +2.434 ns           +2.409 ns           +2.435 ns
hold, slow                      +0.109 ns           +0.227 ns           +0.107 ns           +0.131 ns
hold, typ                       +0.068 ns           +0.114 ns           +0.067 ns           +0.077 ns
hold, fast                      +0.012 ns           +0.057 ns           +0.011 ns           +0.025 ns
setup, scan_shift, slow         +4.001 ns           +4.010 ns           +2.389 ns           +3.223 ns
setup, scan_enable, slow        (no such mode)      +0.208 ns           (no such mode)      +0.188 ns
placed cells, no fill           45,064              45,197              45,174              45,302
cells added/removed/resized/    --                  --                  35 / 13 / 1 / 0     34 / 13 / 0 / 0
moved (hop guard)
utilization                     52.98%              53.04%              53.01%              53.08%
IR drop VDD / VSS               0.281% / 0.250%     0.291% / 0.273%     0.282% / 0.251%     0.291% / 0.273%
DRC markers, LVS                0, match            0, match            0, match            0, match
LVS instances                   168,651             168,632             168,726             168,702
clk skew, slow                  0.526 ns            0.536 ns            0.526 ns            0.536 ns
port skew, func, slow           0.227 ns            0.243 ns            0.226 ns            0.242 ns
clock pin slew, typ             127 ps              131 ps              127 ps              131 ps
power, workload, typ            144.3 mW            144.6 mW            144.5 mW            144.7 mW
==============================  ==================  ==================  ==================  ==================

The rounding revision read setup +0.208 / +2.111 / +2.434 ns and hold
+0.228 / +0.114 / +0.058 ns at slow / typ / fast, with 144 cells added, 62
removed and 0 moved (run 13: 144, 62, 0). The ``scan_enable`` mode counts
every register as a port register, since ``scan_en`` reaches them all, so
its port skew at slow (0.325 ns, limit 0.5) is the largest of the three
modes; the functional figure is in the table.

Each item of the release
========================

1 Timing models. ``make check-abstract`` compared the 1,506 port slacks of
each model with the flat block at slow, typical and fast, and passed at
all three corners on both revisions. The worst ports of each group, as the
check lists them, differ from the flat block by -16 to +12 ps at slow,
-11 to +9 ps at typical and -8 to +6 ps at fast (model minus flat, both
revisions). Run 13's models were 67 ps optimistic at slow (81 ports of
the base over 20 ps, 95 of the ECO revision). The model headers state
the clock transitions: ``clk`` 0.2637 ns rise and 0.2170 ns fall at slow,
0.1581 and 0.1224 ns at typical, 0.0920 and 0.0747 ns at fast.

2 Hold at fast. Sign-off reads +0.057 ns on the base (run 13: +0.012) and
+0.025 ns on the revision with both ECOs (run 13: +0.011), above the
stated 20 ps in both. The base's worst hold path is now
``u_slot_switch.write_data[5]`` to the page SRAM's ``A_DIN[5]``. The
``dl_in`` to ``u_downlink_pipe.stage_1`` paths read, in the flow on the
final extraction, hold at fast +0.082 ns (run 13: +0.002 in the flow,
+0.0075 at sign-off in the other host's rebuild) and setup at slow +2.307
ns (run 13: +2.54). The ECO revision's worst hold at fast is the scan
input of the hop-guard flop ``u_slot_switch.mute_frame`` from
``u_fft32_sdf.stage2.line[295]`` (+0.0249 ns, the same in all three
modes), since the ECO finish stage repairs hold only where it fails, with
no margin; this is thinner than the base's and is listed in the README.

3 Scan enable of the hop-guard flops. The edit stage took the three flops'
scan enable from the leaf ``scan_enable_clk_0_1384`` through two buffers
of their own (``eco_hop_guard_scan_enable_29`` and ``_30``). The flow's
functional report of the revision with both ECOs, with ``scan_en`` free,
reads setup +0.188 ns at slow (run 13: -1.798), and the enable tree's
worst slew is 1.084 ns, the base's. No tree cell was resized, split or
moved (the ECO stages' own check), sign-off's ``frozen`` group passed with
0 changes to ports, pins, outline and clock tree, ``equiv`` and ``rtl``
passed, the frozen grid check passed for both ECO revisions, and the scan
flush passed on the revision's netlist: 16 chains, 995 shifts, chains 6,
7 and 8 at 739 flops with the hop-guard flops, chain 15 at 109.

4 Scan enable in sign-off. The ``scan_enable`` mode passed on both
revisions: setup +0.208 ns (base) and +0.188 ns (both ECOs) at slow, hold
+0.057 and +0.025 ns at fast. Run 13's revision with both ECOs failed it
by -1.809 ns in run 14.

5 Claims. Sign-off 1.6d's ``rtl`` item again left 119 of 35,801 compare
points (base), 119 of 35,813 (rounding) and 122 of 35,822 (both ECOs) to
random cycles, all rotator products, so the row ``rtl-products`` stays.
``make check-products`` proved the 100 product bits of rotators 1 and 3
on all three synthesized netlists, and its self-test failed on the planted
faults as it should. The goals group ran on the rounding revision.
``make clocks`` read 0.536 ns ``clk`` skew at slow, as sign-off did. The
closing reports now take their timing from a session of their own and read
what sign-off read: base setup +0.208 ns and hold at fast +0.057 ns in
``final.txt``, the revision with both ECOs +0.188 and +0.025 ns.

Stage times at 7 threads
========================

The stage times are given in the following table.

================================  ========  ================================  ========
Stage                             s         Stage                             s
================================  ========  ================================  ========
synthesis                         23        finish                            713
placement                         159       repair                            426
scan stitch                       59        rounding, edit and route          398
clock tree                        112       rounding, finish                  513
route                             1,344     hop guard, edit and route         763
sign-off, base (whole)            2,205     hop guard, finish                 472
``--release``, base               991       ``--release``, both ECOs          1,033
================================  ========  ================================  ========

Sign-off of the base ran beside the two ECO stages, and the rounding
revision's beside the hop-guard stage, so some stages shared the cores.

What failed or was not checked
==============================

- No check failed.
- The ECO finish stage repairs hold with no margin, so the hop-guard
  flop's scan input holds +0.025 ns at fast where the base's paths hold
  +0.057 ns or more.
- The ``clk`` skew is 0.536 ns at slow against the aim of 0.35 ns, as in
  run 13 (0.526 ns).
