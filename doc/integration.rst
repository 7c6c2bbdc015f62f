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

1 Outline and pins
==================

The block is a rectangle of aspect 1.5:1, long east-west. The planning
estimate of the core is 2,260 um by 1,505 um (design specification,
section 5.1). The floorplan run fixes the outline and the pin positions,
and the LEF abstract carries them.

The pins are grouped by edge as in the following table.

=======  =========================================================  =======================================
Edge     Ports                                                      Connects to
=======  =========================================================  =======================================
west     ``ddc_data``, ``ddc_valid``                                the eight down-converter lanes
east     ``out_data``, ``out_port``, ``out_slot``, ``out_frame``,   the synthesis bank
         ``out_valid``
north    ``dl_in``                                                  the neighbouring slice, upstream
south    ``dl_out``                                                 the neighbouring slice, downstream
south    ``hop_strobe``                                             the hop controller
south    ``reg_*``                                                  the register host
south    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``             the chip's clocks and resets
south    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      the chip's scan controller
=======  =========================================================  =======================================

The block routes its signals on Metal1 to Metal5 and its supply grid on
Metal5 and TopMetal1, so only TopMetal2 is free to the chip over the
block. The port budgets are given in the design specification,
section 9.2. They count from the mean clock arrival at the block's
registers.

2 Supply
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply
pins are the TopMetal1 straps, which run north to south over the whole
block. The chip's TopMetal2 grid runs east to west and joins the straps
with vias wherever it crosses them. Every strap must be joined, because
the block's drop analysis assumes an ideal supply at each of them. The
number, width and pitch of the straps come from the power grid run and are
in the LEF abstract.

3 IR-drop share
===============

The static drop within the block is held to 3% of the supply on each rail,
measured from its TopMetal1 pins. The drop in the chip's grid up to those
pins adds to it. The block takes the full 3% as its share unless the chip
assigns it less. A chip that keeps part of the 3% for its own grid must
state the block's share, and the block's limit is then tightened to that
share. The chip must hold its own drop to the block's pins within the
rest of its budget.

4 Clocks
========

The clocks that the block needs are listed in the following table.

=============  =========  ===========  =====================================================
Clock          Function   Scan shift   Source
=============  =========  ===========  =====================================================
``clk``        140 MHz    25 MHz       the clock of the down-converters, the synthesis bank
                                       and the neighbouring slices
``reg_clk``    25 MHz     25 MHz       the register host's clock, asynchronous to ``clk``
=============  =========  ===========  =====================================================

Every ``clk`` port is timed to ``clk`` at the block's registers, so the
down-converters, the synthesis bank and both neighbouring slices must be
clocked from the same ``clk`` tree, balanced to this block's registers.
The Liberty timing model gives the block's clock insertion delay for that
balance. ``reg_clk`` needs no phase relation to ``clk``, because every
crossing between them is synchronized inside the block. The register
host's ports are timed to ``reg_clk`` alone.

In scan shift both clocks come from the tester at 25 MHz, with
``scan_en`` and ``test_mode`` high. In functional operation both must be
held low.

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
``reg_rst_n``    4 ``reg_clk`` cycles (160 ns)               the register port's ``reg_clk`` side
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

8 Hand-off views
================

The views handed to the chip are listed in the following table. ``make
views`` builds all of them from a clean checkout, for the base revision
and for the revision with both ECOs.

=====================  ==============================================================
View                   Contents
=====================  ==============================================================
GDS                    the routed block, macros included
LEF abstract           outline, pins, routing blockages and the TopMetal1 supply pins
Liberty timing model   port timing and clock insertion delay at the slow, typical
                       and fast corners
netlist                the final gate-level Verilog, with the scan chains
SPEF                   parasitics of the routed block
SDC                    constraints of the ``func`` and ``scan_shift`` modes
=====================  ==============================================================

9 Sign-off status
=================

The status of sign-off, with every figure that is not met yet, is kept in
``README.md`` and ``signoff/pending``. Until the block is signed off, the
views are built from the best routed database and are marked as such
there. The figures marked as estimates in these notes are replaced by
those of the runs that measure them.
