.. ===========================================================================
.. 12_eco_trial.rst : both ECO stages on run 07's routed database
.. ===========================================================================

======================================
Run 12: ECO stages on a trial database
======================================

Run 12 took the ECO stages (``flow/eco.tcl``, ``flow/eco_finish.tcl``) from
run 07's routed database through the rounding revision and then the hop
guard on top, to try the method before the base was frozen. Run 07 holds
the RTL of ``112c468``, before the register port fix, so its rounding
revision also carried that fix (3 flops and the ``held_address`` cones).

Method
======

The patched RTL is synthesized with the flow's own script. The generator
(``flow/eco_patch.py``) finds the registers whose next state changed by a
65,536-pattern simulation of both netlists, half of the patterns with
each bus near all ones or all zeros, plus the registers listed in
``flow/eco.mk``. A structural comparison alone flagged 1,323 registers,
because ABC restructures logic across the whole netlist, and random
patterns alone missed ``out_data[25:24]``, whose rounding differs only at
rare values. The fan-in cones of those registers are copied into the
database, a database net being reused only where its structure and its
name both match, and the gates left without load are swept. New flops go
on the nearest clock leaf with five sinks or fewer and into the shortest
scan chain at their nearest flop.

Results
=======

==============================  ===========================  ===========================
Figure                          rounding (from run 07)       hop guard (from the left)
==============================  ===========================  ===========================
registers changed / added       97 / 3                       16 / 3
cells added / removed           227 / 113                    38 / 13
cells resized / moved           4 / 1                        0 / 0
setup slow / hold fast          +0.245 / +0.019 ns           +0.247 / +0.023 ns
stage times                     edit and route 577 s,        edit and route 1,266 s,
                                finish 595 s                 finish 757 s
==============================  ===========================  ===========================

The figures are sign-off's. On the rounding trial, ``frozen`` failed on
``clock_tree`` for the register port's three new flops, which belong to
the base from ``4b66084`` on. On the hop-guard trial every check that ran
passed: size, structure, equivalence, crossings, frozen (with the three
hop-guard flops excepted), the RTL check, timing, placement, antenna,
routing, macros, LVS (1,085 s) and DRC (1,914 s). The scan chains stayed
at 738 or 739 flops for the 15 ``clk`` chains. The macro and power grid
check (``scripts/check_frozen_grid.tcl``) found the 12 macros and 60,265
grid shapes of both revisions equal to their start's. The bench, coverage,
mutants, gate-level simulation, power, IR drop and grid checks were not
run on the trial revisions.
