.. ===========================================================================
.. 11_clock_tree_trial.rst : branch balancing of the clk tree, not adopted
.. ===========================================================================

===========================================
Run 11: balancing the clock tree's branches
===========================================

Run 11 is a set of tree-stage trials on run 07's stitched database, with
one route-stage comparison. It aimed at 0.35 ns of ``clk`` skew at slow,
against 0.731 ns at sign-off in run 07 (0.505 ns at the tree stage by the
project's clock table), and it was not adopted.

What sets the spread
====================

Per-register arrivals with their driver chains, read at the tree stage of
run 07, gave four causes:

#. The 34 clock gates hang on the tree builder's separate macro tree, whose
   balancer added 44 delay buffers. Gate outputs still arrived from 1.47 to
   2.67 ns, and every one of the latest registers (2.88 to 2.95 ns) sat
   behind a small gate of 24 registers in the tap bank and input queues.
#. The builder read the Liberty fanout of 8 as its limit, and the
   project's split loop then put 216 ``sg13g2_buf_16`` on nets of more
   than 6 loads, each at the first load in y. That added a stage to some
   sinks only, and 25 registers skipped the leaf stage (2.443 to 2.60 ns,
   the early end).
#. Some leaf buffers hung 300 to 556 um from their driver, up to 0.23 ns
   for the hop.
#. The SRAM branches (0.755 to 0.843 ns early) and the port register
   re-tap were not limiting.

Trial and outcome
=================

The trial set the design's fanout limit to the cluster size during
clock tree synthesis, which cut the split buffers to 87, and added a
balancing step: each clock gate, free-tree leaf buffer and register on a
buffer net whose arrivals centred 0.05 ns or more from the mean moved to
the free-tree tap within 400 um that best centred it, in rounds, with at
most 6 loads a tap; gates with no such tap got a buffer of their own.

==========================================  ===============  ===============
Tree stage, placement parasitics            run 07's tree    trial tree
==========================================  ===============  ===============
``clk`` skew, slow / fast                   0.505 / 0.455    0.273 / 0.315
insertion, slow, min / mean / max           2.443 / 2.623    2.553 / 2.682
                                            / 2.948 ns       / 2.826 ns
SRAM lead, slow                             0.755 to 0.843   0.772 to 0.871
setup, slow                                 +0.026 ns        +0.015 ns
hold, slow / fast                           +0.042 / +0.031  +0.051 / +0.022
hold buffers at the tree stage              1,056            772
==========================================  ===============  ===============

Every tree-stage rule held: leaves of at most 6 sinks in the switch strip
and the control corner, SRAM lead, port window, clock-pin slew under
150 ps typical. The route stage, with the extraction per corner of run
10, then read the trial tree worse in setup:

==========================================  ===============  ===============
Route stage, extracted, slow                run 07's tree    trial tree
==========================================  ===============  ===============
setup WNS / TNS                             -0.566 / -0.566  -0.776 / -3.965
hold slow WNS                               -0.206           -0.098
hold fast WNS                               -0.113           -0.071
==========================================  ===============  ===============

Both go on to the finish stage's repair, which was not run on the trial.
The worst endpoints were the operand registers of the polyphase
multipliers on the tap bank read paths, and at the start of the
global-route repair the enable check of the FFT's first line gate was
0.52 ns worse than with the old tree, because its gate now took an earlier
tap. The rule for a new tree was that the full run be no worse in setup,
hold and DRC. With 0.21 ns less setup at the route stage and no full run
of the trial, the tree of run 07 was kept. The best figure is 0.273 ns at
the tree stage. What limits it is setup at the gates whose enables come
from registers later in the tree, and inside the FFT's stage 1 gated tree
(2,080 registers, 2.659 to 2.826 ns), which the balancing does not enter.
