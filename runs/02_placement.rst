.. ===========================================================================
.. 02_placement.rst : placed timing of the full-size block
.. ===========================================================================

========================================
Run 02: placement at the slow corner
========================================

The full-size block at ``TAPS`` = 6 was taken through synthesis, floorplan,
scan replacement, power grid and placement with ``make place`` (8 threads
for the first run, 4 for the second, ``BUILD_DIR=build/place_try``). The
timing is that of ``flow/place.tcl``: slow corner, ideal clocks, the SDC's
5% derates and 0.21 ns setup uncertainty, placement parasitics, with the
scan flops in.

The first run (commit ``a576131``) reported one failing endpoint::

    wns max -0.497
    Startpoint: u_fft32_sdf.rotator1.cosine_part[1]$_DFF_P_
    Endpoint: u_fft32_sdf.rotator1.product_qc[20]$_DFF_P_

The start point is one bit of the rotator's twiddle operand, which feeds
two 16 x 9 multipliers, 32 partial products in all. The fanout limit of 8
of the kit's Liberty makes ``repair_design`` build a buffer tree of four
levels on it, and the multiplier's 26 gate levels follow in the same
cycle. The flow had no setup repair before the clock tree, so nothing
sized that tree for delay. ``flow/place.tcl`` now runs
``repair_timing -setup`` after the electrical repair (commit ``a5f2c3e``),
and the second run reported::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    wns max -0.019

The figures of both runs are given in the following table.

===========================  =======  =======
Figure                       a576131  a5f2c3e
===========================  =======  =======
WNS, slow corner (ns)        -0.497   -0.019
TNS (ns)                     -0.497   -0.019
input to register (ns)       2.277    2.378
register to output (ns)      2.568    2.568
SRAM to register (ns)        0.595    0.595
register to SRAM (ns)        2.979    2.979
utilization after placement  47%      47%
global-route overflow        0        0
===========================  =======  =======

The outline comes from ``reports/floorplan.txt``: 767,645 um2 of cells,
162,265 um2 of scan growth for 11,179 flops and 593,862 um2 of macros give
a core of 2,229.12 um by 1,485.54 um (aspect 1.5005) at 46.02%, in a die
of 2,249.28 um by 1,508.22 um. The global route of the placed design uses
31% of Metal2, 24% of Metal3, 11% of Metal4 and 3% of Metal5, with no
overflow on any layer.

The remaining -0.019 ns is within the 0.36 ns (5% of the period) that
placement is allowed before the clock tree. The SRAM read path keeps
0.595 ns before the early macro clock, which run 03 adds. Not checked
here: hold, the fast corner and the clock tree.
