.. ===========================================================================
.. 13_release.rst : release run, base and both ECO revisions
.. ===========================================================================

========================================
Run 13: release 1.0 from one clean build
========================================

Run 13 was ``make signoff NUM_THREADS=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit ``e186101`` with an empty build folder. It built the base
revision to GDS, the rounding revision on the base's routed database, the
revision with both ECOs on the rounding revision's, and the hand-off views
of the base and of the revision with both ECOs. It ran the whole sign-off
of the base and of the revision with both ECOs, sign-off's function,
logic and timing groups on the rounding revision, and the project's own
checks. The clone lay outside the project's folder, so sign-off's lock
check did not apply there. It ran on its own in the project's folder and
passed (2 of 2 items).

Verdicts
========

.. code-block:: text

   SIGNOFF PASS hymettus_cbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL hymettus_cbf_rounding (not signed off): 19 passed; not applicable: record; not run: lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults
   SIGNOFF PASS hymettus_cbf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Figures
=======

The figures of each revision are sign-off's, in the following table.

==============================  ========================  ========================  ========================
Figure                          base                      rounding                  both ECOs
==============================  ========================  ========================  ========================
setup, slow / typ / fast        +0.174 / +2.069 /         +0.175 / +2.069 /         +0.170 / +2.070 /
                                +2.408 ns                 +2.409 ns                 +2.409 ns
hold, slow / typ / fast         +0.109 / +0.068 /         +0.108 / +0.068 /         +0.107 / +0.067 /
                                +0.012 ns                 +0.012 ns                 +0.011 ns
setup, scan_shift, slow         +4.001 ns                 +3.967 ns                 +2.389 ns
synthesized cells               34,366                    34,464                    34,615
placed cells, no fill           45,064                    45,158 (flow)             45,174
cells added / removed / moved   --                        144 / 62 / 0              35 / 13 / 0
nets rerouted                   --                        356                       165
DRC markers, LVS                0, match                  not run                   0, match
IR drop VDD / VSS               0.281% / 0.250%           not run                   0.282% / 0.251%
clock skew ``clk`` / ports      0.526 / 0.227 ns          --                        0.526 / 0.226 ns
power, workload                 144.3 mW                  --                        144.5 mW
==============================  ========================  ========================  ========================

The flow's own final reports read setup +0.174 ns and hold +0.002 ns at
fast on the base, +0.175 and +0.002 ns on the rounding revision, against
sign-off's +0.174 and +0.012 ns. Both ECO stages placed every new cell
with the other cells locked, so no start cell moved. The rounding stage
used 2 spare gates and the hop-guard stage 1. The hop-guard flops went on
clock leaves 73, 95 and 54 um away, into chains 7, 6 and 8.

Stage times at 7 threads
========================

The stage times of the base and the ECO stages are given in the
following table.

================================  ========  ================================  ========
Stage                             s         Stage                             s
================================  ========  ================================  ========
synthesis                         25        finish                            607
placement                         182       repair                            394
scan stitch                       59        rounding, edit and route          425
clock tree                        121       rounding, finish                  386
route                             1,312     hop guard, edit and route         1,191
sign-off, base (whole)            2,218     hop guard, finish                 792
================================  ========  ================================  ========

What failed or was not checked
==============================

- ``make signoff`` ended with an error, because ``make check-abstract``
  failed at the slow corner. After the fix of the hand-off folder
  (``4977f06``), the views were built again on run 13's databases: 81 of
  the base model's 1,506 port slacks and 95 of the ECO revision's differ
  from the flat block by more than 20 ps at slow, worst ``hop_strobe``
  setup 67 ps and hold 36 ps. The fast models pass within 13 ps. The row
  stands in ``signoff/pending``.
- Before that fix, the ECO revision's views had been written over the
  base's folder, because ``HANDOFF_DIR`` is exported to the sub-make, and
  both abstract checks of the release run read the ECO revision's views.
- Every other project check passed on the base: kept guard bits, the
  four-state reset check (RTL and netlist), the scan flush of all 16
  chains, every requirement target (starting utilization 46.10%, SRAM
  lead 0.628 to 0.878 ns at slow, spare gates, leaf fanout and density in
  the switch strip and the control corner), the format stage slack
  (4.950 ns), the macro and grid check of both ECO revisions, and the
  self-test of seven checks. The scan flush of the revision with both
  ECOs, run afterwards on its netlist, passed: 16 chains of 11,185 flops, the 15 ``clk`` chains at 738 or 739 flops with the three hop-guard flops in chains 6, 7 and 8, and chain 15 at 109.
- The hop-guard stage joined the three new flops' scan enable to the
  trunk net behind the ``scan_en`` input buffer, and its repair split
  that trunk with an ``sg13g2_buf_1``. Sign-off holds ``scan_en`` and
  passed, scan shift keeps +2.389 ns, but the flow's own report of the
  revision, which times ``scan_en`` at the functional clock, reads
  -1.798 ns at the FFT clock gate enables:

  .. code-block:: text

     scan_en (in)                      5.273
     rebuffer8346/X (sg13g2_buf_8)     5.650
     fanout8855/X (sg13g2_buf_1)       6.979   slew 1.775
     fanout8854/X (sg13g2_buf_2)       7.983
     u_fft32_sdf.stage0.line_gate.gate/SCE  9.280   slack -1.798

- The finish stage's own report of the base read setup -0.083 ns at slow,
  in the session that had just rerouted the touched nets. The repair
  stage, in a fresh session on the same extraction, read +0.174 ns, and
  sign-off +0.174 ns. A session of its own read +0.174 ns on the finish
  stage's database as well, so the finish figure is not taken as a
  result.
- The goal on ``cells_moved`` in both ECO configurations was 452 in run
  13, 1% of run 07's 45,296 placed cells. It is now 450, 1% of run 13's
  45,064. Both revisions moved 0 cells.
- Sign-off ran the rounding revision for function, logic and timing
  only. Its cells added, removed and moved come from its ``frozen``
  check; the goals group did not run on it.
- ``signoff run --release`` on the base and on the revision with both
  ECOs: run afterwards in the clone on run 13's databases, both ended ``SIGNOFF PASS`` (base 29 checks passed, the revision with both ECOs 30, the record check among them; not applicable: lock, rebuilt, levels, faults, and frozen for the base).

