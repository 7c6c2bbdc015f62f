.. ===========================================================================
.. 05_trial.rst : trial run of the first closure fixes
.. ===========================================================================

========================================
Run 05: trial of the first closure fixes
========================================

A trial run from an empty build folder (``make final BUILD_DIR=build/dev
NUM_THREADS=6``) took the flow of commit ``b33f614`` with one difference:
its clock tree stage still had the SRAM branches of run 04 (no repeaters,
a reach of 1,000 um, a target of 0.75 ns). The sign-off command then read it
for the groups that need no simulation and no DRC deck::

    signoff run signoff/hymettus_cbf.toml -D layout=build/dev -j 6 \
        --only timing,electrical,clocks,grid,routing,antenna,lvs,placement,macros,ir

1 Figures
=========

=================================  =======================  ======================
Figure                             Run 04                   Run 05
=================================  =======================  ======================
setup slack, slow (sign-off)       +0.300 ns                +0.282 ns
hold slack, fast (sign-off)        +0.012 ns                +0.019 ns
slew over the limit, slow          107 pins                 52 pins
capacitance over the limit, slow   66 pins                  4 pins (buffer outputs,
                                                            up to 309.5 fF of 300)
port registers from the mean       0.171 ns                 0.382 ns (limit 0.5)
static IR drop                     0.374%                   0.275%
LVS                                match                    match
utilization                        52.09%                   53.09%
=================================  =======================  ======================

The flow's own report of this run read setup +0.558 ns, hold +0.115 ns slow
and +0.049 ns fast, 0 router violations and 0 antenna violations, 44,994
cells and 123,067 fill cells.

Before ``flow/finish.tcl`` rerouted the nets that its repair touched, the
same run stopped in the detailed router with ``DRT-0206`` (a
``checkConnectivity`` error on the nets of resized cells, whose pins no
longer met their old wires). The finish stage now destroys the wires of
every net on an added, resized or moved cell before the incremental global
route, and the run above is the one after that change.

2 What it showed
================

Repair does not reach the far pins of nets that feed several macros. The
worst was ``A_DIN[10]`` of tap banks 0 to 3, four pins on one net from a
``sg13g2_buf_1`` 300 to 450 um away, 1.703 ns at slow against 0.595 ns.
Commit ``4864ca7`` puts a buffer at each signal-driven macro input.

The clock tables of this run (``make clocks CLOCK_STAGE=6_final``) put the
SRAM clock pins 0.158 to 0.736 ns early at slow: routing took 0.1 to
0.34 ns of the lead that the tree had set, and three macros had found no
tap early enough within 1,000 um. The SRAM branches with repeaters, a
reach of 2,000 um and a target of 0.85 ns (commit ``b33f614``) put all 12
pins 0.78 to 0.89 ns early after the tree.

The spare gates (48 in the switch strip, 24 in the control corner) and the
six-sink clock leaves met their targets in this run (``make check-targets
BUILD_DIR=build/dev``); its only failed target was the SRAM clock offset.
