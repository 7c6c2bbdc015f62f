.. ===========================================================================
.. 20_power_recovery.rst : power record and tree trials of the derivative
.. ===========================================================================

=============================================
Run 20: power recovery of the derivative
=============================================

Release 1.1 closed the derivative ``hymettus_cbf_t8`` at 154.9 mW of
workload power at typical, 54.9 mW of it in the clock network (run 19).
Release 1.2 must bring these to 130 mW and 28 mW with every other result
held. This record gives release 1.1's power by part, the estimate that
judged each idea at the tree stage, the trial trees and the two routed
candidates. The release build of 1.2 is run 21.

1.1 power by part
=================

The split below is ``make power-split`` (``scripts/power_split.py``) on
sign-off's per-instance power table of run 19's derivative and on its
routed database. The clock network is traced from ``clk`` and ``reg_clk``
through buffers and clock gates to the register and macro clock pins.
Its cells and gates come to 54.935 mW, which is sign-off's
``clock_power_mw``. A count of ``sg13g2_buf_16`` and ``sg13g2_buf_8``
cells by name (``clk`` or ``clock`` in the name) gives 4,668 buffers and
53.2 mW instead, because it takes in 1,650 scan enable buffers and misses
the 39 SRAM clock buffers and the 203 inverters that the tree builder
added as dummy loads.

===========  =======  ========  =====
Part          Cells       mW      %
===========  =======  ========  =====
flops         11,541    63.121   40.8
clock cells    3,260    54.678   35.3
clock gates       37     0.256    0.2
macros            14    20.302   13.1
other logic  167,404    16.510   10.7
total        182,256   154.867  100.0
===========  =======  ========  =====

The flops by unit are given in the following table. The FFT's delay lines
hold 7,936 flops, clocked at every input, one clock in two.

================  ======  ======  ===========
Unit               Flops      mW  uW per flop
================  ======  ======  ===========
FFT, delay line    7,936  39.898         5.03
FFT, other flops     901   6.814         7.56
downlink pipe        420   4.433        10.55
polyphase MAC        352   3.336         9.48
slot switch          360   2.775         7.71
tap delay line       450   2.236         4.97
input sequencer      669   1.804         2.70
other units          453   1.823         4.02
total             11,541  63.121         5.47
================  ======  ======  ===========

Every clock cell was ``sg13g2_buf_16`` or ``sg13g2_buf_8``: 3,007
``sg13g2_buf_16`` at 54.05 mW (18 uW each), 156 of them dummy loads, 50
``sg13g2_buf_8`` (36 dummy loads) and 203 inverters, all dummy loads. The
2,084 leaves drove 5.54 sinks on average, 1,738 of them six. The tree of
``clk`` was 16 levels deep and that of ``reg_clk`` 4, and the five FFT
delay-line gates had 26.5 mW of clock cells below them.

Estimate at the tree stage
==========================

``make power-estimate`` (``scripts/power_estimate.sh``) judges a
checkpoint on its own netlist. It writes the netlist of the checkpoint,
with every clock buffer and gate, runs the locked bench's workload on it
under Verilator with cell models from the typical Liberty, records a SAIF
over the window that the bench prints (113,843 to 154,067 ns, sign-off's
window), and reads power at typical in OpenSTA. On the tree stage it
routes globally with the route stage's settings and reads the
global-route parasitics, and on a routed checkpoint it reads the
extraction. The run fails if the bench does not pass on the netlist, if
the window is not printed, or if fewer than 95% of the pins are
annotated. Every trial annotated all of them.

The kit's SRAM Liberty declares no register, so OpenSTA gave the SRAM
outputs and the logic behind them no activity, while still counting them
annotated. The estimate therefore reads a copy of the typical SRAM view
with a register clocked by ``A_CLK`` on ``A_DOUT``, and fails if any
signal pin is left with unknown activity.

The estimate was calibrated on run 19's derivative as the following table
shows. At the tree stage it reads 2.8% high in total and 4.8% high on the
clock, because the global-route parasitics carry about 35% more wire
capacitance than the extraction (579 pF against 430 pF).

====================  ==========  ==========  ==========
Run 19, mW            sign-off    estimate,   estimate,
                                  5_3_cts     6_final
====================  ==========  ==========  ==========
total                 154.867     159.232     154.888
clock cells           54.935      57.549      54.937
flops                 63.121      64.087      63.133
macros                20.302      20.399      20.302
other logic           16.510      17.197      16.517
====================  ==========  ==========  ==========

Trials
======

Each trial rebuilt the tree stage from a placed database, the first
seven from run 19's own (release 1.1's netlist), the others from the
derivative with the trial's patches. Its rows give the estimate at the
tree stage, the clock cells by size and the deepest level of clock cells
from the port (``scripts/tree_trial.tcl``). The timing rows are the tree
stage's own: the registers' mean clock arrival (insertion) and skew of
``clk`` and the SRAM lead at slow (``scripts/report_clocks.tcl``), the
worst register clock-pin slew at typical, and the stage's slack after its
repair, all on placement parasitics. In the ``scan_enable`` mode every
register is a port register, so its figure is the largest distance of a
register's arrival from the mean. Setup at the typical and fast corners
was read on the routed candidates only.

The trees, their estimate and their cells are given in the following table.

=====  ===========================================================================================  ========  ========  ======  =====  =====  =====  =====  ======
Trial  Change                                                                                       Total mW  Clock mW  buf_16  buf_8  buf_4  buf_2  Gates  Levels
=====  ===========================================================================================  ========  ========  ======  =====  =====  =====  =====  ======
1.1    release 1.1 tree (run 19), tool-chosen sg13g2_buf_16, dummy loads                               159.2      57.5    2853     14      0      0     37      15
T1     1.1 netlist; leaves sg13g2_buf_2, tree buf_2/4/8, roots buf_16, no dummy loads, split buf_4     129.8      28.4     699    280     57   1816     37      19
T2     1.1 netlist; leaves sg13g2_buf_4, tree buf_4/8, roots buf_16, no dummy loads, split buf_4       132.8      31.0     691    280   1873      0     37      18
T3     as T1 with roots sg13g2_buf_8                                                                   125.2      23.8      37    942      0   1873     37      19
T4     as T1 with roots sg13g2_buf_4                                                                       -         -       0      0      0      0      -       -
T5     as T1, leaves over 0.18 ns at slow upsized after the tree                                       130.2      28.7     701    292     53   1808     37      19
T6     as T5, gate leaves clustered by 4 within 150 um                                                 130.1      28.5     700    295     46   1817     37      19
P1     patch 05 (interleaved lines, 4 sub-lines); T2 tree                                               96.6      23.0     793    484   1797      0     57      18
P2     patch 05 with 8 sub-lines; T2 tree                                                               90.7      19.7     960    500   1691      0     77      18
P3     patch 05; T2 tree, split sized by pin load (candidate A)                                         96.6      23.0     818    511   1741      0     57      18
P4     as P3, gate leaves clustered by 3 within 100 um                                                  96.8      23.2     809    519   1745      0     57      18
P5     patches 05 and 06 (gated enables); P3 tree (candidate B)                                         94.7      21.8     749    507   1747      0     73      19
P6     as P5, split sized by pin and wire load                                                          94.8      22.0     762    520   1721      0     73      19
R      as P3, split sized by pin and wire load (release 1.2)                                            96.6      23.0     817    502   1751      0     57      18
=====  ===========================================================================================  ========  ========  ======  =====  =====  =====  =====  ======

The tree stage's timing of each trial is given in the following table. T4
stopped before its reports.

=====  ============  =======  =======  ========  ==================  ==========================  ==============
Trial  Insertion ns  Skew ns  Slew ps  Setup ns  Hold ns slow, fast  Ports ns func, scan_enable    SRAM lead ns
=====  ============  =======  =======  ========  ==================  ==========================  ==============
1.1           2.429    0.461       66     0.047        0.090, 0.045                0.127, 0.253  0.615 to 0.865
T1            2.838    0.780      102     0.021        0.043, 0.031                0.142, 0.495  0.481 to 1.085
T2            2.713    0.625       61     0.024        0.062, 0.037                0.105, 0.398  0.752 to 0.876
T3            2.759    0.827      102    -0.024        0.046, 0.042                0.180, 0.554  0.769 to 0.877
T4                -        -        -         -                   -                           -               -
T5            2.690    0.633      148     0.028        0.029, 0.040                0.354, 0.354  0.642 to 0.973
T6            2.737    0.724      126     0.016        0.054, 0.041                0.302, 0.422  0.614 to 0.926
P1            2.787    0.597      108     0.021        0.055, 0.042                0.175, 0.365  0.653 to 0.854
P2            2.763    0.877       95     0.015        0.047, 0.045                0.136, 0.564  0.667 to 0.960
P3            2.776    0.475      108     0.010        0.055, 0.047                0.164, 0.255  0.644 to 0.982
P4            2.727    0.639      108     0.005        0.077, 0.046                0.288, 0.325  0.614 to 1.013
P5            2.832    0.834      181    -0.389        0.042, 0.046                0.219, 0.474  0.747 to 0.862
P6            2.816    0.752      121    -0.381        0.047, 0.042                0.205, 0.489  0.769 to 0.949
R             2.776    0.431      108     0.020        0.056, 0.050                0.163, 0.221  0.644 to 0.981
=====  ============  =======  =======  ========  ==================  ==========================  ==============

The clock cells were the first lever. Leaves of ``sg13g2_buf_4`` under a
tree of ``sg13g2_buf_8`` with ``sg13g2_buf_16`` roots and no dummy loads
(T2) took 26.4 mW off the estimate on release 1.1's netlist, nearly all of
it clock power (57.5 to 31.0 mW). ``sg13g2_buf_2`` leaves (T1) saved
3 mW more, but left clock gates behind long leaf wires at 0.246 ns of
slew at typical, and the ``scan_enable`` port spread at 0.495 ns against
0.5 ns. Upsizing those leaves after the tree (T5, T6), or clustering the
gates tighter (P4), moved the gated subtrees against the ungated ones and
threw the port-register alignment off (0.30 to 0.37 ns after it, against
0.3 ns). Smaller roots (T3 with ``sg13g2_buf_8``, T4 with
``sg13g2_buf_4``) left the port registers 0.300 and 0.837 ns from the mean
after the alignment. T4 then stopped on an edit of the tree script made
during its run, and was not repeated. The tree's insertion delay at slow
grew by about 0.3 ns with the smaller cells, and its skew went up, but the
tree stage's setup stayed within 0.04 ns of 1.1's.

The FFT's delay lines were the second lever (P1, patch 05). With four
interleaved sub-lines a line flop is clocked at one input in four, and
the estimate fell by 36.2 mW, 8.0 mW of it in the clock cells below the
sub-line gates. Eight sub-lines (P2) saved 5.9 mW more at the tree stage,
but cost 1,434 cells against 457, and gave a ``scan_enable`` port spread
of 0.564 ns at the tree stage, over the 0.5 ns limit. Four was adopted.

The gated enables (P5, patch 06) saved 1.9 mW at the tree stage, of which
1.2 mW in the clock. ``make enable-registers`` on run 19's netlist and
activity listed 376 load-enabled flops on ungated clocks in 94 groups by
enable, and gave 32 groups of 313 flops where a gate pays, for about
1.2 mW by its model. Patch 06 gates the groups of about 20 uW or more and
at least 8 flops (specification, section 12.7), 16 gates in all.

Each clock gate already sat near the centre of its sinks: on P3 the
stage 0 sub-line gates lay 78 to 88 um from the centre of sinks spread
over about 1,000 by 650 um, and the others within 53 um. A gate split by
region would move the ungated trunk to each part and shorten only gated
wire that switches at one clock in eight, so no gate was split.

Sizing the late split to its group's pin load (P3) left one group of six
sinks, ordered by height but 461 um apart, on ``sg13g2_buf_4`` in P5, at
0.181 ns of clock-pin slew at typical. With the group's wire counted as
well, the worst register clock-pin slew at the tree stage is 0.121 ns on
P6 and 0.108 ns on R, the tree of release 1.2. P5 and P6 read -0.38 ns of setup at the tree
stage on the scan enable's path into the new ``reg_clk`` gates of the
register port; the route stage repaired it (+0.207 ns after detailed
routing on P5).


Routed candidates
=================

Candidates A (P3) and B (P5) were built to the final views at six
threads, A from the flow of commit ``e34020e`` and B from the same with
patch 06, which commit ``8cd8d43`` then added with the repair change
below. Both were read by the whole sign-off. Both failed the record check
against release 1.1's rows, as expected after a change of this size, and
A also failed on one capacitance, as the following table shows.

=================================  ================================  =========================
Figure                             A (P3), sign-off                  B (P5), sign-off
=================================  ================================  =========================
power, typical                     93.603 mW                         91.458 mW
clock network                      21.440 mW                         20.292 mW
flops (sequential)                 34.480 mW                         33.649 mW
other logic (combinational)        17.380 mW                         17.215 mW
macros                             20.303 mW                         20.302 mW
setup, slow, func and scan_enable  +0.265 and +0.265 ns              +0.200 and +0.140 ns
setup, typical and fast            +2.228 and +2.504 ns              +2.242 and +2.514 ns
hold, slow, typical and fast       +0.102, +0.071, +0.042 ns         +0.138, +0.091, +0.042 ns
clock latency and skew of clk      2.457 and 0.570 ns                2.546 and 0.966 ns
port registers, slow, func         0.259 ns (limit 0.5)              0.382 ns (limit 0.5)
port registers, slow, scan_enable  0.292 ns (limit 0.5)              0.489 ns (limit 0.5)
clock-pin slew, typical            120 ps                            118 ps
capacitance                        one SRAM output at 64.41 fF (64)  0 pins over
synthesized cells                  38,224                            37,865
verdict (record aside)             FAIL on electrical                PASS
=================================  ================================  =========================

A's capacitance miss was an SRAM read-data net 0.4 fF over the SRAM's
64 fF limit at slow. The flow's repair had not seen it: in OpenSTA
``report_check_types -violators`` and the violation count leave out a
capacitance over its limit by less than about 1 fF, while the plain report
shows it at -0.0004 pF. The routed repair now also takes the worst pin of
each check when its slack is negative, and on A's finish database it
buffered that net (``sg13g2_buf_4`` beside the SRAM) in its first round.

B met both goals with 2.1 mW to spare over A, but its gated enables made
the ``reg_clk`` and small ``clk`` subtrees early: the skew of ``clk`` rose
to 0.966 ns, and the ``scan_enable`` port-register spread reached
0.489 ns against 0.5 ns, on a register of the FFT's delay lines.

The estimate on the routed databases matched sign-off within 0.02 mW:
93.620 mW against 93.603 mW on A and 91.476 mW against 91.458 mW on B, with the clock at 21.439 mW against 21.440 mW on A. At the tree stage it read 96.600 mW for A and
94.673 mW for B, 3.2% and 3.5% above sign-off, and the clock 7.3% and 7.4%
above, because the global-route parasitics carry more clock wire than the
extraction.

Choice
======

The release takes candidate A's netlist, patch 05 alone, with the split
sized by pin and wire load and the repair change (commit ``284dafd``).
Candidate B with the same two changes (P6, commit ``94cbbcc``) was built
to its final views and routed to +0.243 ns of setup and +0.049 ns of hold
at fast in the flow's final report. Its clock table at slow on the
extraction put the earliest register 0.510 ns before the registers' mean
arrival, so its ``scan_enable`` port-register spread was over 0.5 ns, and
its sign-off run was stopped. Patch 06 stays in the history (commit
``8cd8d43``), and ``make enable-registers`` lists the groups. Gating them
would need the tree to balance the new gated subtrees against the
ungated ones, which the tree builder does coarsely.

The two candidates give each lever's gain, read by sign-off at typical on
the workload:

- Clock tree cells (T2 against 1.1 at the tree stage): 26.4 mW in total,
  26.5 mW of it in the clock.
- Interleaved delay lines (A against run 19, both by ``make
  power-split``): the FFT's delay-line flops fell from 39.9 to 11.2 mW,
  and the clock cells below the FFT stages' gates from 26.5 mW to 4.2 mW
  (3.5 mW below the 20 sub-line gates, 0.7 mW below the result gates).
- Gated enables (B against A): 2.1 mW, 1.1 mW of it in the clock; not
  adopted.
