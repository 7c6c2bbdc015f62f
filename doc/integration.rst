.. ===========================================================================
.. integration.rst : notes for placing the block in the chip
.. ===========================================================================

=====================================
Hymettus-CBF integration notes
=====================================

Hymettus-CBF (``hymettus_cbf``) is one slice of the receive channelizer
and routing switch of the payload processor. It takes eight down-converter
lanes on its west edge, sends the routed stream east to the synthesis
bank, and passes the neighbouring slice's downlink bus from north to south
on two register stages. It is closed flat, as one level, in IHP SG13G2 at
140 MHz. Its ports and registers are given in the interface document, and
its floorplan, clocks and timing in the design specification.

1 Outline, pins and placement
=============================

The block is a rectangle of 2,250.24 um by 1,508.22 um, long east-west,
with its origin at the south-west corner. The LEF abstract gives the
outline, every pin and the routing blockages. The pins are grouped by edge
as in the following table.

=======  =========================================================  ======  =======================================
Edge     Ports                                                      Layer   Connects to
=======  =========================================================  ======  =======================================
west     ``ddc_data``, ``ddc_valid``                                Metal3  the eight down-converter lanes
east     ``out_data``, ``out_port``, ``out_slot``, ``out_frame``,   Metal3  the synthesis bank
         ``out_valid``
north    ``dl_in``                                                  Metal2  the neighbouring slice, upstream
south    ``dl_out``                                                 Metal2  the neighbouring slice, downstream
south    ``hop_strobe``                                             Metal2  the hop controller
south    ``reg_*``                                                  Metal2  the register host
south    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``             Metal2  the chip's clocks and resets
south    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      Metal2  the chip's scan controller
=======  =========================================================  ======  =======================================

The block routes its signals on Metal1 to Metal5, and the abstract blocks
those five layers over the whole outline. TopMetal1 carries only the supply
straps, which are the block's supply pins, so only TopMetal2 is free to the
chip over the block.

The pins lie on the block's own routing tracks, which start at the origin
with a pitch of 0.48 um in x and 0.42 um in y. The block must therefore be
placed at a multiple of these pitches from the chip's track origin, or the
chip's router meets the pins off its tracks.

The straps run north-south and the chip's TopMetal2 grid east-west, so the
block may only be placed in R0, MX, MY or R180. A rotation by 90 degrees
would lay the straps parallel to the chip's grid. A mirrored placement
swaps the pin edges with it. For example, MX puts ``dl_in`` on the south
edge, and the neighbouring slices must then be mirrored alike.

2 Supply
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
the TopMetal1 straps, which run over the full height of the block. There
are 29 ``VDD`` straps and 30 ``VSS`` straps, each 2.2 um wide, at a pitch
of 75.6 um for each net, with ``VSS`` and ``VDD`` alternating 37.8 um
apart. The first ``VSS`` strap starts 22.58 um from the west edge.

The chip's TopMetal2 grid runs east-west and joins the straps with vias
wherever it crosses them. Every strap must be joined, because the block's
drop analysis assumes an ideal supply at each of them.

3 IR-drop share
===============

The static drop within the block is held to 3% of the supply on each rail,
measured from its TopMetal1 pins. The drop in the chip's grid up to those
pins adds to it. The block takes the full 3% as its share unless the chip
assigns it less. A chip that keeps part of the 3% for its own grid must
state the block's share, and the block's limit is then tightened to that
share. The chip must hold its own drop to the block's pins within the
rest of its budget.

Run 15 (release 1.0.1) measured 0.291% on ``VDD`` and 0.273% on ``VSS``
for the base revision under the sustained workload, and the same for the
revision with both ECOs (run 13: 0.281% and 0.250%). A share of 0.5% would
therefore still be met, which
leaves up to 2.5% of the supply to the chip's own grid.

4 Clocks and port budgets
=========================

4.1 Clocks
----------

The clocks that the block needs are listed in the following table.

=============  =========  ===========  =====================================================
Clock          Function   Scan shift   Source
=============  =========  ===========  =====================================================
``clk``        140 MHz    25 MHz       the clock of the down-converters, the synthesis bank
                                       and the neighbouring slices
``reg_clk``    25 MHz     25 MHz       the register host's clock, asynchronous to ``clk``
=============  =========  ===========  =====================================================

``reg_clk`` needs no phase relation to ``clk``, because every crossing
between them is synchronized inside the block. The register host's ports
are timed to ``reg_clk`` alone. In scan shift both clocks come from the
tester at 25 MHz, with ``scan_en`` and ``test_mode`` high. In functional
operation both must be held low.

4.2 Port budgets
----------------

The port budgets are given in the design specification, section 9.2. They
count from the mean clock arrival at the block's registers, so the chip
must clock the down-converters, the synthesis bank and both neighbouring
slices from the same ``clk`` tree, balanced to that arrival. A budget's
maximum delay counts from the late arrival, and its minimum delay from the
early arrival, each with the 5% derate of the sign-off corners.

The arrivals are measured from the block's clock pin with the clock
transition that the timing model assumes (section 9.2), so the chip adds
its own arrival at that pin. Each timing model states them in its header.
The arrivals in the base revision's models, built from the final database
of run 15 (release 1.0.1), are listed in the following table.

==========  ==========================  ==========================
Corner      ``clk``, early and late     ``reg_clk``, early and late
==========  ==========================  ==========================
slow        1.916 ns, 2.117 ns          0.487 ns, 0.538 ns
typical     1.231 ns, 1.360 ns          0.309 ns, 0.342 ns
fast        0.847 ns, 0.937 ns          0.212 ns, 0.234 ns
==========  ==========================  ==========================

``rst_n``, ``reg_rst_n`` and ``test_mode`` have no budget. They are bounded
by one ``clk`` period inside the block, as the design specification gives
in section 9.3. The chip may drive them with no timing relation to either
clock.

5 Resets
========

Both resets are active low and may be asserted asynchronously, in any
order and at any time. The block synchronizes their release in its own
domain. The minimum lengths in the following table cover the flops' reset
pulse width and both synchronizer stages, so each clock must run while its
reset is low.

===============  ==========================================  ==============================================
Reset            Minimum length                              Clears
===============  ==========================================  ==============================================
``rst_n``        4 ``clk`` cycles (28.6 ns)                  the ``clk`` domain, the registers and the maps
``reg_rst_n``    4 ``reg_clk`` cycles and 3 ``clk`` cycles,  the register port's ``reg_clk`` side
                 the longer one (160 ns at the functional
                 clocks)
===============  ==========================================  ==============================================

After ``rst_n`` the block clears all four maps in 256 cycles, and a
register access waits until the clear ends. A host may keep ``reg_req``
high through either reset and is acknowledged in the end. The outcome of
each reset during an access is given in the interface document,
section 8.2. In ``test_mode`` the resets reach the flops straight from the
pins.

6 Lane phases
=============

The block serves the lanes in a fixed round of 16 cycles that starts at
the first sample of lane 0 after ``rst_n``. Each down-converter must
therefore deliver at a fixed phase within the round. Lane 0 delivers
sample ``k`` at cycle ``16k`` from its first sample, and lane ``l`` at
cycle ``16k + P_l`` with a fixed phase ``P_l`` from 0 to 15. The latency
from a frame's first lane 0 sample to its ``out_frame`` is then the
constant ``LATENCY`` of the interface document, section 7. A lane that
drifts loses samples or gets zero slots, and sets its ``OVERFLOW`` or
``UNDERFLOW`` flag in ``STATUS``.

7 Downlink bus
==============

``dl_out`` equals ``dl_in`` two ``clk`` cycles later. The two register
stages have no reset and no clock gate, so the neighbouring slice's
traffic passes in every cycle, also while ``rst_n`` is low, provided that
``clk`` runs. In scan shift the two stages shift with their scan chains,
so ``dl_out`` carries no downlink data in test mode.

8 Scan
======

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``reg_clk``. Each chain runs from its ``scan_in`` pin to its
``scan_out`` pin of the same index, and the chip must connect them to its
scan controller in that pairing. In scan shift, ``scan_en`` and
``test_mode`` are held high and both clocks run at 25 MHz. ``scan_in`` and
``scan_out`` then have a budget of 16 ns on the clock of their chain, and
the other ports keep their functional budgets.

The timing models describe the functional mode only, with ``scan_en`` and
``test_mode`` held low, so they carry no arc from either pin. Scan shift is
timed on the block's netlist with its parasitics and the ``scan_shift``
constraints among the views. The ``scan_enable`` constraints time the
``scan_en`` tree at the functional periods, with ``scan_en`` arriving at
40% of the ``clk`` period, so a chip that switches ``scan_en`` at speed
must meet that budget.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` writes the views from the final database of a build
folder into its ``handoff`` folder. It builds no stage itself, so it runs
after ``make final`` or an ECO revision. The views are listed in the
following table.

===================================  ================================================================
File                                 Contents
===================================  ================================================================
``hymettus_cbf.gds``                 the routed block, macros included
``hymettus_cbf.lef``                 outline, pins by edge and layer, ``VDD`` and ``VSS`` on
                                     TopMetal1 as supply pins, blockages on Metal1 to Metal5
``hymettus_cbf_slow.lib``            timing model at 1.08 V and 125 C
``hymettus_cbf_typ.lib``             timing model at 1.20 V and 25 C
``hymettus_cbf_fast.lib``            timing model at 1.32 V and -40 C (macros at -55 C)
``hymettus_cbf.v``                   the final gate-level netlist, with the scan chains, without fill
``hymettus_cbf_slow.spef``           parasitics with 1.12 times the extracted capacitance
``hymettus_cbf_typ.spef``            parasitics as extracted
``hymettus_cbf_fast.spef``           parasitics with 0.88 times the extracted capacitance
``hymettus_cbf_func.sdc``            functional constraints, test pins held low, clocks propagated
``hymettus_cbf_scan_shift.sdc``      scan shift constraints, clocks propagated
``hymettus_cbf_scan_enable.sdc``     scan enable tree at the functional periods, ``test_mode`` high
===================================  ================================================================

The SDC files keep the budgets' reference to the mean register arrival,
so they must be read on the block's netlist, where the registers are, and
with the sign-off helper that the project's constraints source.

9.2 Timing models
-----------------

Each timing model is written by OpenROAD in a session with its corner
alone, from the final database, that corner's parasitics and the
functional constraints without the driving cells. A driving cell would be
counted into every arc, and the chip's own driver would then be counted
twice. Every input, ``clk`` and ``reg_clk`` included, is instead given the
transition that the budgets' driver, a ``sg13g2_buf_4``, gives into that
port's load. These transitions are measured on the flat block at each
corner, in a session ahead of the model's, under the functional
constraints with their driver. The tool sets the derates aside while it
writes a model, so the setup and hold arcs of the inputs are corrected
afterwards. Each gets the difference between the port's nominal and
derated slack under the budgets, with the budgets' driver on the input,
less the shift of the port's own arrival, which the chip computes itself.
Clock-to-output arcs need no correction, because the chip's derates apply
to them.

The output loads of the functional constraints are left out of the
model's session as well. OpenROAD's ``write_timing_model`` takes the base
delay of each clock-to-output arc from the session's own timing and adds
the load table of the port's driver on top, so with the constraints' 10 fF
in the session the chip's load was counted twice. At the slow corner this
made the derivative's output arcs of release 1.1's first build (run 17)
13 to 18 ps slow and those of the base about 10 ps slow. Each output pin's
capacitance in the model is the block's own wire on that pin.

The clock transitions that the models assume are listed in the following
table. Each model states them in its header, together with the way they
were obtained. They are the same for both revisions (run 15, release 1.0.1).

==========  ============================  ============================
Corner      ``clk``, rise and fall        ``reg_clk``, rise and fall
==========  ============================  ============================
slow        0.264 ns, 0.217 ns            0.084 ns, 0.070 ns
typical     0.158 ns, 0.122 ns            0.053 ns, 0.042 ns
fast        0.092 ns, 0.075 ns            0.034 ns, 0.028 ns
==========  ============================  ============================

The arcs do not depend on the transition at the clock pins, so a chip's
timer cannot see a clock transition other than the assumed one. Its effect
was measured on the base revision by building the models with both clocks
at 0.25 ns and at 0.35 ns at the slow corner (0.15 ns and 0.25 ns typical,
0.10 ns and 0.20 ns fast) and timing every port of each in the wrapper of
section 9.3. The change of the port slacks for 100 ps more clock transition
is given in the following table. The budgets count from the mean register
arrival, which moves with the transition too, so most of the effect cancels.

==========  ====================  ====================  ====================  ====================
Corner      ``clk`` inputs,       ``clk`` outputs,      ``reg_clk`` inputs,   ``reg_clk`` outputs,
            setup and hold        setup and hold        setup and hold        setup and hold
==========  ====================  ====================  ====================  ====================
slow        -4.2 to +1.5 ps,      -4.7 to +1.5 ps,      -3.4 ps, -3.4 ps      0.0 ps, 0.0 ps
            -7.6 to -1.3 ps       -1.4 to +4.3 ps
typical     -3.3 to -2.2 ps,      -0.5 to +0.7 ps,      -2.7 ps, -2.8 ps      -0.1 ps, 0.0 ps
            -3.1 to -1.9 ps       -0.7 to +0.4 ps
fast        -2.7 to +0.9 ps,      -3.2 to +0.7 ps,      -2.4 ps, -2.4 ps      0.0 ps, 0.0 ps
            -5.2 to -1.3 ps       -0.7 to +2.9 ps
==========  ====================  ====================  ====================  ====================

A chip whose clock transitions at the block's pins stay within 100 ps of
the table at every corner may therefore use the models as built, since by
these figures no port slack then moves by more than 8 ps. A chip that gives either clock a
transition outside that band must rebuild the models with its own
transition, after ``make handoff`` on the same build folder, for example
``make handoff-models CLOCK_TRANSITION_slow=0.45``. ``CLOCK_TRANSITION_slow``,
``CLOCK_TRANSITION_typ`` and ``CLOCK_TRANSITION_fast`` set the rise and
fall transition of both clocks at that corner in ns, and the model's
header then names the variable as the source.

The data inputs assume the transition of the same driver into their own
pins. It matters most where a pin carries a long wire. At ``hop_strobe``,
whose pin carries 80 fF, the driver's 0.15 ns at the slow corner moved the
setup slack by 81 ps and the hold slack by 70 ps against an ideal edge. A
chip that drives a data input much more weakly or strongly than a
``sg13g2_buf_4`` must therefore time that input on the block's netlist and
parasitics.

9.3 Check against the flat block
--------------------------------

``make check-abstract`` times the LEF and the Liberty model in a wrapper
whose ports meet the block's pins directly, under the functional budgets,
and compares the worst setup and hold slack of every port with the flat
netlist's at the same corner, at the slow, typical and fast corner. It
fails when any port differs by more than 20 ps, or when a model's header
states no clock transition.

The models of run 13 assumed an ideal edge at every input, so at the
slow corner the model of ``hop_strobe`` was 67 ps better in setup and
36 ps worse in hold than the flat block. On the base revision, the clock's
transition alone moved that port's model slacks by 2 ps in setup and
22 ps in hold, and left 34 ports over the limit. The data pins'
transitions alone left 420, mostly in hold. The following table compares
the models of run 13 with the models that assume all measured
transitions, both from the final databases of run 13. A difference is the
model's slack less the flat block's.

==========  ========  ==============================  ==============================
Revision    Corner    Run 13 models, worst            Measured transitions, worst
                      difference and ports over       difference and ports over
                      20 ps                           20 ps
==========  ========  ==============================  ==============================
base        slow      +67 ps (``hop_strobe``), 81     -17 ps (``scan_out[5]``), 0
base        typical   +32 ps (``hop_strobe``), 1      -11 ps (``scan_out[14]``), 0
base        fast      +13 ps (``hop_strobe``), 0      -8 ps (``scan_out[14]``), 0
both ECOs   slow      +67 ps (``hop_strobe``), 95     -17 ps (``scan_out[5]``), 0
both ECOs   typical   +32 ps (``hop_strobe``), 1      -11 ps (``scan_out[14]``), 0
both ECOs   fast      +13 ps (``hop_strobe``), 0      -8 ps (``scan_out[14]``), 0
==========  ========  ==============================  ==============================

In the release build of 1.0.1 (run 15), ``make check-abstract`` passed at
the slow, typical and fast corner on both revisions: all 1,506 port slacks
of each model lay within 20 ps of the flat block. The worst ports of each
port group, as the check lists them, differed by -16 to +12 ps at slow,
-11 to +9 ps at typical and -8 to +6 ps at fast.

In release 1.1's first build (run 17) the derivative's slow model failed
by 1 ps on three ports, ``scan_out[7]`` to ``[9]``, from the output load
that section 9.2 leaves out. With the load left out, models rebuilt from
run 17's databases passed at every corner on the base, the revision with
both ECOs and the derivative, worst 15, 16 and 8 ps at slow, all at
``hop_strobe`` setup, and every output group within 3 ps (run 18).
In the release build of 1.1 (run 19) the check passed at every corner on
all three blocks. The worst ports differed by -15, -16 and -8 ps at slow
(base, both ECOs, derivative), -9, -9 and -7 ps at typical and -7, -7 and
-10 ps at fast.
The largest remaining differences are at inputs. The block's ``clk``
net reaches its tree roots over wires of different lengths: in the flat
block at slow its driver and wire reach one root 0.06 ns after another.
The model has one clock pin with one arrival, so that spread is not the
flat block's.

10 Revisions
============

Views are built for the base revision and for the revision with both ECOs
(the interface document, section 11). The revision is built by the ECO
flow in a build folder of its own, and ``make handoff`` is then run on that
folder. The differences between the two are listed in the following table.

=============================  ==========================================  ==========================================
Item                           Base revision                               Revision with both ECOs
=============================  ==========================================  ==========================================
output format                  truncated, -4,096 to 4,095                  round-half-even with symmetric saturation,
                                                                           -4,095 to 4,095
``CONTROL`` bit 1              reserved, reads 0                           ``HOP_GUARD``, reset 0, mutes every slot
                                                                           for one frame after each hop boundary
ports, pins, outline           as in section 1                             unchanged
supply straps                  as in section 2                             unchanged
clock tree, macros             as built                                    unchanged, the new flops join existing
                                                                           clock leaves and scan chains
timing models                  from the base database                      from the revision's database, with the
                                                                           changed paths near the output format stage
=============================  ==========================================  ==========================================

A chip can take the revision with both ECOs in place of the base revision
without any change to its floorplan, supply grid, clock tree or scan
connections. Only its timing must be checked again with the revision's
models.

11 Sign-off status
==================

The status of sign-off, with every figure that is not met yet, is kept in
``README.md`` and ``signoff/pending``. Until the block is signed off, the
views are built from the best routed database and are marked as such
there. The figures marked as estimates in these notes are replaced by
those of the runs that measure them.

12 Derivative at 8 taps
=======================

The derivative ``hymettus_cbf_t8`` is a second block, built beside the
base from the same sources at 8 taps (specification, section 12). It has
the base's ports, pin layers and edges, supply, clocks, resets, scan
chains and port budgets, so a chip connects it as it connects the base.
Its views carry its own name, so that a chip library can hold both blocks.
Its differences from the base are listed in the following table.

=============================  ===================================  ===================================
Item                           ``hymettus_cbf``                     ``hymettus_cbf_t8``
=============================  ===================================  ===================================
die                            2,250.24 um by 1,508.22 um           2,356.32 um by 1,580.04 um
macros                         12, tap banks 0 to 5                 14, tap banks 0 to 7
``ddc_*`` pins, west edge      between the two bank groups          between the two bank stacks, y 351
                                                                    to 1,127 um
``dl_in``, ``dl_out`` pins     x 1,192 to 1,412 um                  x 1,295 to 1,515 um
``out_*`` pins, east edge      at the page channel                  at the page channel
TopMetal1 straps               29 ``VDD``, 30 ``VSS``               31 ``VDD``, 31 ``VSS``, same pitch
                                                                    and offset
``CONTROL`` bit 1              reserved, reads 0                    ``HOP_GUARD``, reset 0
output format                  truncated                            truncated, zero in a muted frame
``LATENCY``                    1057 cycles                          1058 cycles
views                          ``hymettus_cbf*``                    ``hymettus_cbf_t8*``
=============================  ===================================  ===================================

The ``dl_in`` and ``dl_out`` pins stand about 103 um further east than on
the base, so a column of slices must use one block for all its slices, or
route the downlink bus between them with a jog. ``make t8-handoff`` writes
the derivative's views into ``build/hymettus_cbf_t8/handoff/``, named as in
section 9.1 with ``hymettus_cbf_t8`` in place of ``hymettus_cbf``, and
``make t8-check-abstract`` compares its models with the flat block at the
three corners.

12.1 Release 1.2
----------------

Release 1.2 changes the derivative inside only. Its ports, pin positions,
outline, supply, clocks and port budgets are those of release 1.1, and its
behaviour is unchanged cycle for cycle. The changes that an integrator
sees are listed in the following table, with the sign-off figures of both
releases' release runs.

==============================  ============  ============
Figure                          1.1 (run 19)  1.2 (run 21)
==============================  ============  ============
workload power at typical           154.9 mW       93.6 mW
clock network power                  54.9 mW       21.5 mW
clock latency of ``clk``, slow      2.094 ns      2.460 ns
clock skew of ``clk``, slow         0.537 ns      0.549 ns
setup slack, slow                  +0.275 ns     +0.196 ns
hold slack, fast                   +0.053 ns     +0.042 ns
static drop, worst rail               0.218%        0.186%
cells placed, no fill                 49,158        50,034
==============================  ============  ============

The FFT's delay lines are interleaved sub-lines with a clock gate each
(specification, section 12.7), and the clock tree is built from smaller
cells, so the clock reaches the registers later than in release 1.1. The
Liberty models of release 1.2 carry the new clock-to-output and setup
figures, and a chip that balanced its clock to release 1.1's models must
read them again. The models lie within 20 ps of the flat block at the
three corners (``make t8-check-abstract``, worst 4, 3 and 3 ps in run 21).
