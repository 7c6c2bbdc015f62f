.. ===========================================================================
.. 03_first_full_pass.rst : first routed database and its sign-off run
.. ===========================================================================

=============================================
Run 03: first routed database and sign-off
=============================================

The first full pass took the block at ``TAPS`` = 6 (RTL of commit
``112c468``) through scan stitching, clock trees, timing repair at the
slow and fast corners, global and detailed routing with 8 threads
(``make route BUILD_DIR=build/flow2/dev``, with the stage scripts that the
next commits add). No GDS was streamed in this run. The sign-off command
was then run on the routed database for every group that needs no GDS and
no simulation::

    signoff run <configuration with files.odb = the routed database> \
        --only timing,layout,logic -j 4

1 Flow figures
==============

The flow's own report of the routed database is given below.

===================  =========  ========
Check                Global rt  Detailed
===================  =========  ========
setup, slow (ns)     -0.040     0.533
hold, slow (ns)      0.145      -0.012
hold, fast (ns)      -0.035     -0.053
hold TNS, fast (ns)  -0.121     -0.363
router violations    --         0
antenna violations   --         0
===================  =========  ========

The clock report (``scripts/report_clocks.tcl``, after the tree, placement
estimate) gave the following for ``clk`` over 11,072 registers.

======  ============  =======  ===========
Corner  Insertion ns  Skew ns  SRAM offset
======  ============  =======  ===========
slow    2.11 to 2.59  0.483    -0.642 ns
fast    1.04 to 1.37  0.327    -0.332 ns
======  ============  =======  ===========

2 Sign-off figures
==================

The sign-off command passed size, placement, antenna, parasitics,
corners, routing, macros, equiv, power, rtl, exceptions, constrained,
clocks and sdc. Its main figures were::

    setup_slack_ns=0.31527 hold_slack_ns=-0.054121 power_mw=75.011
    die_area_um2=3.3924e+06 core_area_um2=3.3114e+06 utilisation_pct=51.90
    clock_skew_ns=0.62744 clock_latency_ns=1.99989 wire_length_um=2.6266e+06

It failed these checks, each now a row of ``signoff/pending``::

    fail hold/func/fast_1p32V_m40C: -0.054121 ns, u_input_sequencer.queue[7].tail[2]
         to u_input_sequencer.port_data[174]/SCD; 120 of 33915 endpoints miss
    fail slew/func/slow_1p08V_125C: 104 pins over; worst
         u_tap_delay_line.tap_bank_0.macro/A_DIN[23] 1.302 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 64 pins over; worst
         u_tap_delay_line.tap_bank_2.macro/A_DOUT[22] 291.7 fF (at most 64)
    fail pins: 16370 supply pins are on no net of their kind
    error run: the current of input296, input295, input294 and 8182 more cannot be counted
    fail constant_output: 8 constant outputs not listed
    fail unread_input: 11 unread inputs not listed
    fail unlisted/func: 304 crossings with no [[crossing]] entry: test_mode ...

3 Diagnosis
===========

Hold. The misses are all short paths into the lane port registers
(``ddc_data`` with a minimum input delay of 0 ns) and into the scan input
of the port registers from the lane queues. The repair after the tree ran
with a margin of 0.05 ns on register paths, but the port paths and the
scan paths that ``scan_en`` selects in ``scan_shift`` were left. Hold
repair must include them, at both corners.

Slew and capacitance. The 64 capacitance misses are all on SRAM read data
pins. The plan puts each capture register at its macro's pins, but the
placer pulled them towards the multipliers, so each ``A_DOUT`` drives a
long wire (up to 292 fF against the macro's limit of 64 fF). The slew
misses are on the tap banks' write data, driven across the tap block.
Both need the capture registers held beside the pins (a placement region
or fixed cells in the capture rows) and an electrical repair that reads
the macros' limits after routing.

Supply pins. The port buffers and repair buffers added after the power
grid stage had no supply connection in the routed database, so the grid
check failed and the drop analysis could not run. The finish stage runs
``global_connect``.

Structure and crossings. The bits 31:21 of the register port are unused
by the specification, and are now listed under ``[[allow]]``. ``test_mode``
was not named as a static input, and the reset bypass mux that it selects
takes the raw reset to flop resets in ``func``. A static crossing entry
was added; the reset form needs ``test_mode`` held by case analysis in
the functional SDC.

4 What closure should try first
================================

1. Hold repair over port and scan paths at both corners, after the tree.
2. Capture registers fixed beside their macro pins, and repair of the
   SRAM pin limits after routing.
3. ``test_mode`` held low by case analysis in the functional SDC.
4. The clock skew of 0.48 ns comes from gated branches balanced coarsely;
   the SRAM offset at the fast corner (-0.33 ns) is outside the planned
   0.5 to 1.0 ns.

5 Not run
=========

DRC and LVS (no GDS), gate-level simulation, the project's scan flush on
the routed netlist, and the IR drop figure (stopped by the supply pins).
