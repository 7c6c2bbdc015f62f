.. ===========================================================================
.. floorplan_comparison.rst : planned tap block against tap banks in edge rows
.. ===========================================================================

=====================================================
Floorplan comparison: planned tap block and edge rows
=====================================================

1 What was compared
===================

The design specification (section 5.4) compares one alternative floorplan
with the planned one at global placement and global routing, and only the
router's overflow decides. The tap banks converge 144 bits of read data
(``TAPS`` = 6) on the multipliers, so the tap block is where the two
floorplans differ. The SRAMs block Metal1 to Metal4, and Metal5 runs east
to west, so no signal can cross a bank row from north to south.

In the planned floorplan banks 0 to 3 form a face-to-face pair at the north
edge around channel A, and banks 4 and 5 stand alone at the south edge
facing the MAC. The data captured in channel A must leave it around the
ends of the row of banks 2 and 3 to reach the MAC. In the ``edge_rows``
floorplan banks 0 to 2 stand along the north edge (R0, pins down) and
banks 3 to 5 along the south edge (MX, pins up), from the west edge to
x = 1,290 um, so that every bank faces the open core. The switch column,
the outline, halos, channels and pin rules are the same. The crossing
channel follows the east end of the tap block, as ``flow/floorplan.tcl``
derives it, and moves from x = 1,181 to 1,401 um to x = 1,400 to 1,620 um.

2 Runs
======

The RTL is that of commit ``a576131`` (``git rev-parse --short HEAD`` at
the time of the run), at ``TAPS`` = 6 with 12 macros. The flow is that of
the same work tree, with the variant selected by ``FLOORPLAN_VARIANT`` in
``flow/settings.mk``. Both variants were placed from one synthesized
netlist (the two ``1_synth.v`` files are identical) at four threads::

    make check-floorplan BUILD_DIR=build/fp_study/planned NUM_THREADS=4 FLOORPLAN_VARIANT=planned
    make check-floorplan BUILD_DIR=build/fp_study/edge_rows NUM_THREADS=4 FLOORPLAN_VARIANT=edge_rows

The global route is the estimate at the end of ``flow/place.tcl``, on
Metal2 to Metal5 with the adjustments 0.65 (Metal2), 0.5 (Metal3) and
0.15 (Metal4 and Metal5). The floorplan check passes on both placements,
including the line ``PASS macro pins face their channel 12 macros``.

Neither floorplan overflows with these settings, so two more global routes
were run on each ``5_place.odb`` in an OpenROAD session outside the flow,
after ``load_checkpoint 5_place`` and ``estimate_parasitics -placement``.
The first keeps the flow's adjustments and stops the router before its
rip-up iterations. The second halves the capacity that the flow leaves on
every layer::

    global_route -allow_congestion -congestion_iterations 0

    set_global_routing_layer_adjustment Metal2 0.825
    set_global_routing_layer_adjustment Metal3 0.75
    set_global_routing_layer_adjustment Metal4-Metal5 0.575
    global_route -allow_congestion -congestion_report_file overflow.rpt

The heat maps and pictures come from the same session
(``gui::dump_heatmap Routing``, ``gui::save_image`` with the power grid and
Metal1 hidden). The session repeats the flow's route exactly, with the same
total wirelength in both cases.

3 Results
=========

The flow's global route gives the following congestion report for the
planned floorplan.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal2          248193         77514           31.23%             0 /  0 /  0
    Metal3          434540        102818           23.66%             0 /  0 /  0
    Metal4          612869         68938           11.25%             0 /  0 /  0
    Metal5          737163         24473            3.32%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2032765        273743           13.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2643105 um

It gives the following report for the edge rows.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal2          248392         75747           30.49%             0 /  0 /  0
    Metal3          434184        102123           23.52%             0 /  0 /  0
    Metal4          613124         72844           11.88%             0 /  0 /  0
    Metal5          737014         20211            2.74%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2032714        270925           13.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2626142 um

The figures of both runs are compared in the following table. Overflow is
given as total, then per layer for Metal2, Metal3, Metal4 and Metal5, then
as max H / max V. Timing is the slow corner as ``flow/place.tcl`` reports
it, before any timing repair.

============================================  ============================  ============================
Figure                                        planned                       edge_rows
============================================  ============================  ============================
overflow, flow settings                       0 (0, 0, 0, 0), 0 / 0         0 (0, 0, 0, 0), 0 / 0
rip-up iterations to clear it                 13                            4
global-route wirelength (um)                  2,643,105                     2,626,142
HPWL after detailed placement (um)            1,728,454                     1,790,236
routability inflation (GPL-1012)              +1.11%                        +0.64%
overflow, first pass                          5,450 (1782, 138, 3346, 184)  4,397 (1431, 576, 2148, 242)
max H / max V, first pass                     5 / 6                         9 / 7
overflow, half capacity                       1,431 (390, 270, 607, 164)    1,359 (323, 321, 563, 152)
max H / max V, half capacity                  5 / 3                         6 / 3
wirelength, half capacity (um)                3,211,560                     3,321,302
WNS / TNS (ns)                                -0.497 / -0.497               -0.131 / -0.393
worst SRAM to register slack (ns)             0.595                         0.672
instances after repair                        38,275                        38,259
============================================  ============================  ============================

The worst path is the same in both, from ``u_fft32_sdf.rotator1`` into its
product register through the placer's fanout buffers, so the difference in
WNS is placement noise on a path that the floorplan does not set.

The overflow at half capacity is split by region in the following table,
from the router's congestion report file (its sums differ slightly from the
summary lines). A tile counts to a macro group when it lies within 25 um of
one of its macros.

==============================  =======  =========
Region                          planned  edge_rows
==============================  =======  =========
tap banks                       359      0
switch column                   998      1,311
crossing channel                4        1
rest of the core                70       63
==============================  =======  =========

An earlier pair of runs, on the netlist of the work tree before the RTL of
``control_registers`` and the top level changed in commit ``112c468``,
gave the same pattern. Neither floorplan overflowed at the flow's
settings. At half capacity the planned floorplan gave 1,595 and the edge
rows 1,182, of which 329 and 1 were in the tap block, and 1,191 and 1,138
in the switch column. That spread of the unchanged switch column between
placements, about 300, is the noise of this comparison.

4 Where the congestion is
=========================

The pictures of the two placements are ``floorplan_planned.png`` and
``floorplan_edge_rows.png``.

.. image:: floorplan_planned.png

.. image:: floorplan_edge_rows.png

In both floorplans the heaviest band on the heat map is the crossing
channel, where the 210 bits of the downlink bus run north to south on
Metal2 and Metal4 over the FFT cells. Its tiles average 72% against 55%
for the rest of the core in both runs, and the bus leaves almost no
overflow even at half capacity.

In the planned floorplan the second hot area is channel A and the row of
banks 2 and 3. At half capacity the tap block overflow is vertical and lies
over bank 2, on nets of the capture registers and ``read_word``. These are
channel A's read data on their way to the MAC, which can only pass around
the ends of the row. The edge rows remove that channel, and their tap
block has no overflow. The west edge is warm in both, where the 200 lane
pins enter on Metal3.

Most of the overflow at half capacity lies in the switch column, which is
the same in both floorplans. It is mostly vertical overflow over pages and
maps, on the map write data and the read data of pages and maps. The
column is flush with the east edge, so its channels open only to the west,
and every net into them passes through the 83 um switch strip.

5 Decision
==========

The router's overflow does not separate the two floorplans at the flow's
settings, where both route without overflow. With reduced capacity, and in
the router's first pass, the edge rows overflow less in both pairs of
runs, and the whole difference lies in the tap block, where the planned
floorplan gives 330 to 360 and the edge rows nothing. By the router's
overflow the edge rows are therefore the better floorplan, by a margin
that shows only when routing capacity is lost. They cost 3.6% more
placement wirelength and a narrower FFT region.

The flow keeps ``planned`` as its default for the first full pass (run
03), which was already under way on it and routes it in detail. The edge
rows are recorded as the better floorplan by this comparison, and adopting
them is open: it needs the region table of the design specification
(section 5.2), the pin sides and the floorplan check changed to match, and
a full pass of its own. The switch column, which both floorplans share,
holds most of the overflow under reduced capacity, and it needs attention
whichever tap block is chosen.

6 Not checked
=============

Each figure rests on one placement per variant (two pairs in all), and only
at ``TAPS`` = 6. The clock tree, the hold cells at the SRAM inputs, scan
stitching and the route stage's own layer adjustments were not applied, and
no detailed routing was run. The macros are represented by their LEF
abstract, so overflow over them rests on its obstructions. Timing is
placed timing before repair, and hold, power and IR drop were not looked at
for the edge rows.
