.. ===========================================================================
.. 16_derivative_floorplan.rst : derivative floorplan judged at global route
.. ===========================================================================

=====================================================
Run 16: floorplan of the derivative at global route
=====================================================

Run 16 built the derivative ``hymettus_cbf_t8`` (specification, section
12) from its first synthesis to the clock tree, and judged its floorplan
at global route before any detailed routing, against the base. The
derivative's stages were ``make t8-place NUM_THREADS=8`` and ``make
t8-cts NUM_THREADS=7`` in the project's folder, on the flow of commit
``71df431``. The judgement is ``make t8-judge-floorplan NUM_THREADS=4``
(``scripts/report_floorplan_route.tcl``, commit ``901bc6d``) on the tree
stage's database. The base's figures come from the same script with three
threads on run 15's tree stage (commit ``999256d``).

The script runs two sessions on the database. The first routes globally
with the flow's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
then reads the slack of the capture-to-operand paths on the global routes,
and the MAC's worst slack on placement parasitics. The second halves the
capacity that the flow leaves on every layer (0.825, 0.75, 0.575) and
splits the router's congestion report by region, as in the floorplan
comparison: a box counts to the tap banks or to the switch column when it
lies within 25 um of one of their macros.

The first attempt judged the placement stage's database. At half capacity
the router stopped there on the derivative, with the four gated FFT clocks
still unbuffered (up to 4,129 sinks on one net)::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (104, 29) usage=65535 limit=2800

The judgement therefore reads the tree stage, where every clock net is
buffered, for both levels.

Results
=======

The derivative's router summary at half capacity, then the base's, are
given below.

.. code-block:: text

   hymettus_cbf_t8, 5_3_cts, half capacity
   Metal2          110216         70046           63.55%             0 /  1 / 305
   Metal3          231285        151736           65.61%             2 /  0 / 319
   Metal4          327673        125917           38.43%             0 /  2 / 733
   Metal5          394170        139922           35.50%             2 /  0 / 142
   Total          1063344        487621           45.86%             4 /  3 / 1499

   hymettus_cbf, run 15, 5_3_cts, half capacity
   Metal2          101621         62654           61.65%             1 /  2 / 448
   Metal3          213993        136803           63.93%             3 /  1 / 455
   Metal4          301851        114089           37.80%             1 /  2 / 1018
   Metal5          364081        118832           32.64%             3 /  0 / 138
   Total           981546        432378           44.05%             8 /  5 / 2059

The figures of both levels are compared in the following table.

============================================  ====================  ====================
Figure                                        base, run 15          derivative
============================================  ====================  ====================
overflow at the flow's settings               0                     0
overflow at half capacity, total              2,059                 1,499
overflow at half capacity, tap banks          376                   58
overflow at half capacity, switch column      1,631                 1,372
overflow at half capacity, rest of the core   52                    69
capture to operand, global route (ns)         +3.722                --
capture to operand stage, global route (ns)   --                    +3.979
operand stage to operand, global route (ns)   --                    +4.927
worst slack in the MAC, placement (ns)        +1.127                +0.863
worst register slack, global route (ns)       -0.674                -0.622
cells after the tree, fill aside              44,386                48,297
============================================  ====================  ====================

The gap of 120 um between the bank columns drains both tap channels. The
tap block's overflow at half capacity falls from 376 to 58, with two
channels in place of one, and what is left lies at the gap's mouth in
channel A. The read data now leaves channel A and channel B through the
gap and reaches the multipliers. The operand stage's 192 flops are placed
in the MAC band, between x = 200 and 700 um, around the gap (x = 417 to
537 um). The switch column, which the derivative
shares with the base, again holds most of the overflow at half capacity.
Neither level overflows at the flow's settings.

Both capture-to-operand segments of the derivative keep about 4 ns of
slack on the global routes, and the MAC's worst placed slack of 0.863 ns
is above 5% of the period (0.357 ns), so the adder tree gets no pipeline
stage. The worst register path of both levels is in the FFT rotator, and
the route stage repairs it. On the derivative's tree stage, setup was
+0.047 ns at slow with placement parasitics, and hold +0.090 ns (slow) and
+0.045 ns (fast), so placed timing was within 5% of the period before
routing.

Pictures
========

Each picture shows the core outline, the macros (grey), the placed cells
(blue) and the overflow boxes at half capacity (red), from
``scripts/placement_picture.py`` on the judgement's box list. The first is
the derivative, the second the base.

.. image:: 16_placement_t8.png

.. image:: 16_placement_base.png

Detailed route
==============

The derivative's route stage then ran on the same tree stage (``make
t8-route NUM_THREADS=7``, 1,627 s). Its own report on extracted parasitics
reads setup +0.276 ns at slow and hold -0.043 ns at fast before the finish
stage's repair, with no router or antenna violation (base, run 15: +0.216
ns and -0.025 ns).

Repeat in the release build
===========================

The release build (run 17) placed the derivative at seven threads. Its
placement and tree stage reports, and its route stage report, are equal
line for line to those of this run.
