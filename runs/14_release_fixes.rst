.. ===========================================================================
.. 14_release_fixes.rst : stage runs for release 1.0.1 on run 13's databases
.. ===========================================================================

=================================================
Run 14: fixes for release 1.0.1, stage by stage
=================================================

Run 14 is a set of stage runs on copies of run 13's databases, each
checked by sign-off's groups or the project's own checks. It is not a
release build. The release build of commit ``2fef697`` (one ``make
signoff`` from an empty folder) has not run, so the base and ECO
revisions of 1.0.1 are not yet signed off as a whole. The row
``release-1.0.1`` in ``signoff/pending`` stands for it.

1 Timing models
===============

The models of run 13 were characterized with an ideal edge at every
input, data pins included. ``hop_strobe`` carries 80 fF, so the budgets'
``sg13g2_buf_4`` gives it 0.148 ns of transition, which slows its first
gate by about 76 ps. The clock edge added the rest (``clk`` 0.263 ns rise
at slow, from 159 fF of pins and wire). ``flow/handoff_timing.tcl`` now
measures the transition that the driver gives each input on the flat
block, in a session of its own, and characterizes with it. The model
header states the clock transitions, and ``doc/integration.rst`` section
9.2 gives the sensitivity and the procedure for another transition. The
table lists ``make check-abstract`` on run 13's databases, worst model
minus flat slack and the ports over 20 ps.

==========  ======  ==========================  =========================
Revision    Corner  Run 13 models               New models
==========  ======  ==========================  =========================
base        slow    +67 ps, 81 ports            -17 ps, 0
base        typ     +32 ps, 1 port              -11 ps, 0
base        fast    +13 ps, 0                   -8 ps, 0
both ECOs   slow    +67 ps, 95 ports            -17 ps, 0
both ECOs   typ     +32 ps, 1 port              -11 ps, 0
both ECOs   fast    +13 ps, 0                   -8 ps, 0
==========  ======  ==========================  =========================

The check now compares typical too, and it fails on run 13's slow model
(81 ports over 20 ps, and no clock transition in its header).

2 Port budget reference and hold at fast
========================================

The finish stage's report read setup -0.083 ns where a fresh session on
the same database read +0.174 ns. The parasitics were equal in both
sessions. The SDC's ``at_mean_arrival`` picks the budgets' reference
register when the SDC is read, and the stages read it before any
parasitics, so the finish stage picked
``u_tap_delay_line.bank[1].capture[0]``, 263 ps after the registers' mean
arrival at slow and 98 ps at fast. A fresh session given the finish
stage's written SDC reproduced its figures exactly. The late reference
also made input hold look 100 ps better at fast, so the finish stage's
0.05 ns hold repair left the ``dl_in`` paths at -0.013 ns, and the repair
stage fixed them only to zero.

The routed stages now read the extraction before the SDC
(``load_extracted`` in ``flow/routed.tcl``), and the repair stage repairs
hold to 0.04 ns (``HOLD_MARGIN_FINAL``). The finish and repair stages ran
again at 4 threads on run 13's route database. The finish stage then
repaired 211 hold endpoints instead of 65. Sign-off's timing group read
the result as follows (ns).

=====================  ========  ========  ==========  ==========
Figure                 Run 13    Run 14    Finish rpt  Fresh
=====================  ========  ========  ==========  ==========
setup, slow            +0.174    +0.175    +0.157      +0.164
hold, slow             +0.109    +0.223    +0.224      +0.224
hold, typical          +0.068    +0.099    --          --
hold, fast             +0.012    +0.046    +0.046      +0.046
=====================  ========  ========  ==========  ==========

The ``dl_in`` to ``u_downlink_pipe.stage_1`` paths hold +0.085 ns or
more at fast in the flow (run 13: +0.002), and their setup slack fell
from +2.54 to +2.29 ns. The placed cells rose from 45,076 to 45,209. The
finish report still reads setup 7 ps from a fresh session, because its
reference is picked on the route stage's extraction. The ECO finish stage
still reads the SDC before the extraction.

The finish stage, run again at 7 threads on run 13's route database with
the scripts of run 13, wrote a byte-identical ``6_1_final.odb`` and the
same report, so the flow repeats exactly on one host. A rebuild of
``0df7d62`` on another host gave 45,082 placed cells (45,064 here), setup
+0.184 ns (+0.174), hold at fast +0.0075 ns (+0.012), and 146 and 36 ECO
cells added (144 and 35).

3 Scan enable of the hop-guard flops
====================================

In run 13 the search for a scan enable net with room climbed to the
trunk ``net8344``, since only three of the tree's 1,403 leaves had fewer
than eight loads, and the repair split the trunk with an ``sg13g2_buf_1``
(1.775 ns of slew). ``flow/eco.tcl`` now takes the nearest leaf of the
flop's domain with six loads or fewer, through a buffer of the flop's own
beyond 150 um, and holds the tree's 1,610 cells through every repair. Both
ECO stages check that no tree cell changed. The check failed as intended
on a scratch database with one tree buffer moved by 23 um. The hop guard
ran again by its stage scripts on run 13's rounding database.

=====================================  ===========  ========
Figure                                 Run 13       Run 14
=====================================  ===========  ========
flow setup, slow, ``scan_en`` free     -1.798 ns    +0.155
enable tree worst slew, slow           1.791 ns     1.084
cells added, removed, resized, moved   41/13/1/0    37/13/0/0
=====================================  ===========  ========

The base's tree reads 1.084 ns too. Sign-off's placement, frozen, bench,
timing and goals groups passed on this database (``SIGNOFF PARTIAL``, 12
passed), all three modes included, with setup +0.155 ns and hold +0.012
ns (the base under it is run 13's). Equivalence, the scan flush and the
frozen grid check were not run on it. The repair logged one fanout
violation that was not traced, and sign-off's electrical check passed.

4 Scan enable in sign-off
=========================

The new ``scan_enable`` mode (specification section 9.1) times the tree
at the functional periods with ``scan_en`` free. Its timing group passed
on run 13's base (``scan_en`` paths +0.194 ns) and failed on run 13's
revision with both ECOs, as it should.

.. code-block:: text

   setup/scan_enable/slow_1p08V_125C: -1.8087 ns, scan_en to u_fft32_sdf.stage0.line_gate.gate/SCE

5 Rotator products
==================

Sign-off's ``rtl`` item leaves 119 compare points (122 with both ECOs) to
random cycles, all product registers of rotators 1 (76) and 3 (43 or 46),
none in either ECO's changed logic. ``make check-products`` proved both
rotators' 100 product bits equal to the RTL on run 13's three synthesized
netlists in about 110 s each. Its self-test plants a NAND-to-NOR fault in
each rotator's cone and sees the check fail.

6 Clock tables
==============

``make clocks`` now reads the extraction per corner. On run 13's final
database it reads a ``clk`` skew of 0.526 ns at slow (sign-off 0.526, the
nominal table 0.506) and 0.247 ns at fast, and SRAM clock leads of 0.616
to 0.877 ns at slow.
