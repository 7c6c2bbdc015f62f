.. ===========================================================================
.. specification.rst : design specification of Hymettus-CBF
.. ===========================================================================

=====================================
Hymettus-CBF design specification
=====================================

Hymettus-CBF is one slice of the receive channelizer and routing switch of
a payload processor. It is closed flat, as one level named
``hymettus_cbf``, in IHP SG13G2 at 140 MHz. The behaviour at the ports and
registers is given in the interface document. This document gives the
units, their internal streams, the memories, and the physical plan.

1 Units
=======

The units are listed in data-flow order, with their instance names in the
top level, in the following table.

===========================  ========================  ================================================
Module                       Instance                  Function
===========================  ========================  ================================================
``input_sequencer``          ``u_input_sequencer``     lane queues, round schedule, flags
``tap_delay_line``           ``u_tap_delay_line``      tap banks, addressing, read capture, start mask
``coefficient_rom``          ``u_coefficient_rom``     prototype coefficients and rotator
``polyphase_mac``            ``u_polyphase_mac``       multipliers and adder tree
``fft32_sdf``                ``u_fft32_sdf``           radix-2^2 delay-feedback FFT, 8 ports
``slot_switch``              ``u_slot_switch``         pages, page and map schedule, gain, format
``map_store``                ``u_map_store``           map banks, access phases, clear
``hop_control``              ``u_hop_control``         hop strobe, active and next map
``register_port``            ``u_register_port``       ``reg_clk`` front end and handshake
``control_registers``        ``u_control_registers``   registers in the ``clk`` domain
``downlink_pipe``            ``u_downlink_pipe``       two register stages of ``dl_in``
``sram_256x32``              see 3                     wrapper of the SRAM macro
``clock_gate``               --                        wrapper of ``sg13g2_slgcp_1``
``sync_cell``                --                        two-stage synchronizer
``reset_sync``               --                        reset synchronizer with test bypass
===========================  ========================  ================================================

2 Internal streams
==================

2.1 Sample stream into the filter
---------------------------------

``input_sequencer`` sends one sample every two cycles once it has started:
lane ``p`` of round ``r`` as sample index ``i = 8r + p``, so the order is
frame, then branch, then port. With each sample it gives the port, the
branch ``r mod 32``, the frame start (``r mod 32 = 0`` and ``p = 0``), and
the 12-bit I and Q.

2.2 Filter output
-----------------

``polyphase_mac`` sends ``pfb_valid`` once every two cycles with
``pfb_i`` and ``pfb_q`` (16 bits each) in the same order, and
``pfb_first`` with the first sample of each frame (branch 0, port 0).

2.3 FFT output
--------------

``fft32_sdf`` sends ``fft_valid`` once every two cycles with ``fft_i`` and
``fft_q`` (16 bits each), the port ``fft_port``, the natural subchannel
index ``fft_bin``, and ``fft_first`` with the first sample of each frame.
Within a frame the stream index is ``j = 8k + p``, where ``k`` is the
output position of the delay-feedback pipeline and the subchannel is
``bitrev5(k)``.

3 Memories
==========

All memories are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` single-port macros,
instantiated only in ``sram_256x32``, which ties the BIST inputs low and
``A_DLY`` high. The wrapper has the ports ``clk``, ``enable``, ``write``,
``address[7:0]``, ``write_data[31:0]`` and ``read_data[31:0]``, and
names the macro instance ``macro``. A read with ``enable`` high and
``write`` low at edge ``n`` gives its data after edge ``n``, to be
captured at edge ``n + 1``.

========================================  ================  ======================================
Wrapper instance                          Unit              Contents
========================================  ================  ======================================
``tap_bank_0`` to ``tap_bank_<TAPS-1>``    tap_delay_line    tap samples, address {port, branch}
``page_0``, ``page_1``                    slot_switch       one frame of subchannel samples each
``map_0`` to ``map_3``                    map_store         one routing map each
========================================  ================  ======================================

The tap word holds I in bits 23:12 and Q in bits 11:0, with bits 31:24
zero. The page word holds I in bits 31:16 and Q in bits 15:0. The map word
is the map entry of the interface document, bits 31:21 zero.

4 Frame schedule and latency budget
===================================

4.1 Rounds
----------

The input sequencer serves the eight lanes in a round of 16 cycles, lane
``l`` in round cycle ``2l``. Round ``r`` carries branch ``r mod 32`` of
frame ``floor(r / 32)`` for every port, so the stream into the filter is
branch-major and port-minor, and a frame of 256 samples lasts 512 cycles.
The first round starts ``D`` cycles after the first ``ddc_valid[0]`` that
follows the release of ``rst_n`` (interface document, section 3.1). The
schedule never slips, so every later step of the data path comes a fixed
number of cycles after the frame's first sample.

4.2 Tap banks
-------------

Bank ``b`` holds one tap sample for every port and branch, at address
``{port[2:0], branch[4:0]}``. In frame ``f`` every new sample is written to
bank ``w = (-f) mod TAPS`` at its address, and in the same cycle the other
``TAPS-1`` banks are read at that address. Tap ``m`` of the branch (the
sample of frame ``f-m``) then lies in bank ``(w + m) mod TAPS``, and bank
``b`` holds tap ``(b - w) mod TAPS``. The taps of a branch are therefore
always in different banks, and the bank being written holds only the
sample that leaves the window.

Because the write pointer counts down, the assignment of taps to banks is a
rotation by ``w``. The coefficient rotator hands bank ``b`` the coefficient
``h[32·((b - w) mod TAPS) + 31 - branch]``, which costs less than rotating the
192 bits of tap data. A pointer that counted up would give a reflection,
which no rotator can serve.

The written bank ``w`` and the banks that hold three of the taps in the
first frames at ``TAPS`` = 8 are given in the following table.

===========  ================  =========  =========  =========
Frame ``f``  Written bank      Tap 0      Tap 1      Tap 7
===========  ================  =========  =========  =========
0            0                 0          1          7
1            7                 7          0          6
2            6                 6          7          5
8            0                 0          1          7
9            7                 7          0          6
===========  ================  =========  =========  =========

A single-port macro does not return the word it writes, so the written
bank's read data is not used. Tap 0 is the new sample, taken from the
sequencer's output register. Each sample uses the first cycle of its
two-cycle slot on every bank, and the second cycle is free. Until ``TAPS``
frames have passed since ``rst_n``, every tap ``m`` with ``m > f`` is
masked to zero. Stale bank contents therefore never reach an output, and
the output equals that of a filter started from a zero state.

4.3 Filter and FFT pipeline
---------------------------

The read data of all banks is captured in one 192-bit register at the
macro pins. The ``TAPS`` multipliers take the I parts in the first cycle of
a slot and the Q parts in the second, into one adder tree, so the filter
runs at full rate on half the multipliers. The multipliers and the adder
tree take two pipeline stages each.

The FFT is a radix-2^2 single-path delay-feedback pipeline of five stages.
Its delay lines hold 128, 64, 32, 16 and 8 words because eight ports are
interleaved. At one sample every two cycles its 248 words of delay take
496 cycles, and its output comes in bit-reversed order within each port.

4.4 Page schedule
-----------------

Each FFT output is written to the write page at ``{port, subchannel}`` in
natural order, so the address undoes the bit reversal. Let ``W`` be the
cycle of a frame's first page write. The frame's writes fall at
``W + 2j`` (j = 0 to 255), the last one (source ``{7, 31}``) at
``W + 510``. The pages alternate by frame, so the frame after next writes
the same page again from ``W + 1024``, starting with source ``{0, 0}``.
With any legal map every read of the page must therefore fall between
``W + 511`` and ``W + 1023``. The 256 reads are two cycles apart and span
511 cycles, so the first read must fall in ``W + 511`` to ``W + 513``.

The schedule of output slot ``s`` (0 to 255) is given in the following
table.

=============================  ================  ===============================================
Event                          Cycle             Note
=============================  ================  ===============================================
page write of sample ``j``     ``W + 2j``        write page, address ``{port, subchannel}``
map read of slot ``s``         ``W + 511 + 2s``  active map, first cycle of the slot
source capture                 ``W + 512 + 2s``  map capture register
page read of slot ``s``        ``W + 513 + 2s``  read page, addressed from the capture register
last page read                 ``W + 1023``      slot 255
next write of the same page    ``W + 1024``      frame after next
=============================  ================  ===============================================

The page address is taken from the map capture register with only the
page's address select between them, and the read-page select is pipelined
with the address. The product of the page word and the gain is held in
the product register, passes the format stage (truncation and saturation
to 13 bits) and is held again in the output register.

4.5 Map boundary
----------------

The map read of slot 0 (``W + 511``) is the map boundary. The active map
changes there, and ``out_frame``, the write-drop test and the hop-guard
point are all derived from that one register, so they cannot disagree
about which frame a hop belongs to. The hop rule of the interface document
(section 5.3) follows from this boundary.

The switch reads the active map in the first cycle of each slot. The
register port reads any map in the second cycle and writes an idle map in
either cycle. After ``rst_n`` a sweep of 256 cycles clears every entry of
all four maps, and no register access is performed until it ends.

4.6 Latency budget
------------------

The latency from a frame's first lane 0 sample to its ``out_frame`` is
built up as in the following table. The pipeline depths are those of the
RTL, and the total is the ``LATENCY`` that the testbench measures
(``FIGURE latency_cycles 1057`` in every run of the signoff bench check).

=============================================  ======  ==========================================
Part                                           Cycles  Basis
=============================================  ======  ==========================================
lane 0 sample to its first round slot          14      ``D``
slot to filter output into the FFT             9       sequencer, tap access, MAC pipeline
FFT delay lines (248 words)                    496     structure
FFT pipeline registers                         19      butterflies, rotators, input and output
FFT output to first page write ``W``           1       write register
first page write to first page read            513     schedule (4.4)
page read to ``out_frame``                     5       capture, two product stages, output
total                                          1,057   measured
limit                                          1,200   requirement
=============================================  ======  ==========================================

The margin of 143 cycles is the room for every pipeline stage added later.
The latency is the same in every run, whatever the lane phases and the
time of the reset release.

5 Floorplan
===========

5.1 Core size
-------------

The core area is (standard-cell area + macro area) / 0.46, measured on the
netlist that enters placement with the scan flops in, at an aspect ratio
of 1.5:1, east-west long. The figures in the following table are planning
estimates from the unit estimates (about 29,900 cells and 10,500 flops at
``TAPS`` = 8). The first synthesis replaces them, and the outline is
locked at RTL freeze.

=============================================  ===================  ===========
Item                                           Value                Basis
=============================================  ===================  ===========
standard cells with scan flops                 870,000 um2          estimate
macros, 14 of 416.64 um by 118.78 um           692,839 um2          abstract
sum                                            1,562,839 um2        estimate
core area at 46% utilization                   3.40 mm2             estimate
core height, sqrt(area / 1.5)                  1,505 um             estimate
core width, 1.5 times the height, rounded      2,260 um             estimate
=============================================  ===================  ===========

At ``TAPS`` = 10 the block has 16 macros (791,816 um2) and a core about 8%
larger.

The first synthesis chose ``TAPS`` = 6, with 12 macros. The outline was
then computed once by the same rule from the netlist of the RTL freeze
(769,039 um2 of cells, 162,265 um2 of scan growth for 11,179 flops and
593,862 um2 of macros, ``runs/07_sram_retune.rst``): a core of 2,230.08 um
by 1,485.54 um (aspect 1.5012) and a die of 2,250.24 um by 1,508.22 um,
3.394 mm2. The outline is reserved at these figures, and the floorplan
takes them as fixed settings. The starting utilization is still measured
on every run and must stay within 46% +-1%.

5.2 Planned size
----------------

The planned size at ``TAPS`` = 6 replaces the estimate of about 31,000
cells and 14 macros. The count per unit in the following table comes from
a hierarchical synthesis of the RTL with the register port fix
(``make units``), in which no logic is shared across units. The flat
synthesis that the flow uses shares and removes logic across the units,
and gives 34,132 cells (run 07), about 15% fewer. The FFT holds 55% of
the cells and 79% of the flops, most of them in its delay lines.

=========================  =======  ======  ======  =============
Unit                       Cells    Flops   Macros  Area um2
=========================  =======  ======  ======  =============
``u_fft32_sdf``            22,417   8,882   0       557,537
``u_polyphase_mac``        8,145    280     0       86,084
``u_slot_switch``          4,375    358     2       51,315
``u_input_sequencer``      1,633    669     0       42,743
``u_coefficient_rom``      1,184    94      0       13,451
``u_tap_delay_line``       721      200     6       13,713
``u_register_port``        707      226     0       14,726
``u_map_store``            449      99      4       7,709
``u_downlink_pipe``        421      420     0       20,583
``u_control_registers``    309      44      0       4,162
other                      58       8       0       675
total, hierarchical        40,419   11,280  12      812,697
total, flat                34,132   --      12      --
=========================  =======  ======  ======  =============

The block is therefore planned at about 34,000 cells and 12 macros.

5.3 Regions
-----------

The regions follow the data flow from west to east. Coordinates are in um,
for the core, with the origin at the south-west corner. The regions are
listed in the following table.

==================  ==========================================  ==========================================
Region              Contents                                    Place
==================  ==========================================  ==========================================
tap block           tap banks in two columns of four rows       x 0 to 853, full height
input band          lane queues and sequencer, ``ddc_*`` pins   west edge, between the two bank pairs
MAC                 coefficient ROM, multipliers, adder tree    centre of the tap block, between
                                                                channels A and B
FFT                 delay lines and butterflies                 x 873 to 1,740, full height
crossing channel    ``downlink_pipe``, ``dl_in`` and            about 220 um wide inside the FFT region
                    ``dl_out`` pins
switch column       pages 0 and 1, maps 0 and 1, maps 2 and 3   x 1,843 to 2,260, upper two thirds
switch strip        page and map logic, gain and format         x 1,740 to 1,823, full height
                    stage, spare gates
control corner      register port, control registers, hop       x 1,823 to 2,260, below the switch column
                    control, south pins
==================  ==========================================  ==========================================

In the tap block, banks 0 and 1 sit at the north edge (R0, pins down) over
banks 2 and 3 (MX, pins up), with channel A between them. Banks 4 and 5
(R0) sit over banks 6 and 7 (MX, at the south edge), with channel B
between them. Two macro widths (833.3 um) and a 20 um gap between the
columns give the block's 853 um, and the FFT region begins after a 20 um
halo. The MAC and the input band fill the band between the two pairs,
about 910 um high.

In the switch column, pages 0 and 1 face each other at the north-east
corner, and maps 0 and 1, then maps 2 and 3, face each other below them.
The macros are flush with the east edge, so the page channel reaches the
east edge, where the output pins sit. Three face-to-face pairs of
297.6 um each take 893 um, within the upper two thirds (1,003 um) of the
core height. The switch strip leaves a 20 um halo to the column. Its
logic (about 52,700 um2, estimate) fills the strip's 124,900 um2 to about
42%, below the 55% that the late changes need (section 10).

At an odd ``TAPS`` the bank row without a partner gets a channel of its own
facing the MAC.

5.4 Macros, halos and channels
------------------------------

Every macro keeps a halo of at least 20 um to standard cells. The channel
in front of the pins of a face-to-face pair is at least 60 um wide. It
holds the capture registers at the macro pins and the hold delay cells of
the macro inputs (section 6.2), and carries soft blockages for every other
cell. The macros are placed by a script that finds them by name.

One alternative floorplan, with the tap banks in edge rows north and
south, is compared with this one at global placement and global routing.
Only the router's overflow decides between them.

5.5 Pins
--------

The pins are placed by edge as in the following table. Their layers and
exact positions come from the floorplan run.

=======  =============================================================  =====  ================================
Edge     Ports                                                          Pins   Place
=======  =============================================================  =====  ================================
west     ``ddc_data[191:0]``, ``ddc_valid[7:0]``                        200    input band
east     ``out_data[25:0]``, ``out_port[2:0]``, ``out_slot[4:0]``,      36     page channel
         ``out_frame``, ``out_valid``
north    ``dl_in[209:0]``                                               210    crossing channel
south    ``dl_out[209:0]``                                              210    crossing channel
south    ``hop_strobe``, ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``,    122    control corner
         ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
         ``scan_out[15:0]``
=======  =============================================================  =====  ================================

5.6 Crossing channel
--------------------

The macros block Metal1 to Metal4, so the 210-bit downlink bus crosses the
block in a channel of about 220 um inside the FFT region, where no macro
stands from the north edge to the south edge. Stage 1 of the bus is placed
near the north edge and stage 2 near the south edge. The 210 wires between
them take under a quarter of the channel's vertical tracks (about 916 on
Metal2 and Metal4 at a pitch of 0.48 um), so FFT cells may be placed under
the bus. The bus has exactly two register stages, fixed by the
neighbouring slice's latency budget, so no stage can be added.

6 Clocks
========

6.1 Clock trees
---------------

The two clock trees are listed in the following table.

===========  ===========  ======================  =================================================
Clock        Period       Root                    Sinks
===========  ===========  ======================  =================================================
``clk``      7.1428 ns    near the core centre    flops, clock gates and the macros (12 at TAPS 6)
``reg_clk``  40 ns        control corner          register port front end and its synchronizers
===========  ===========  ======================  =================================================

The tree of ``clk`` ends in leaf clusters of at most eight sinks, because
the library's default fanout limit of 8 binds clock nets too. The clusters
in the switch strip and the control corner keep a fanout of six or less
(section 10). The flow builds every leaf cluster with at most six sinks,
which meets both rules. Both clocks run at 25 MHz in scan shift.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``, with
``scan_en`` on their test input, so every gate is open during scan shift.
The FFT delay lines and the wide pipeline registers are gated by the
sample enable, since they load only every second cycle.

6.2 Early macro clock
---------------------

The clock pins of the SRAM macros are clocked 0.5 to 1.0 ns earlier than
the registers around them. The read access takes 5.1 to 5.4 ns of the
7.14 ns period at the slow corner. This leaves about 1.7 ns for the setup
uncertainty (0.21 ns), 5% OCV on the access (about 0.27 ns), the capture
register's setup and the clock skew, and the early clock adds its offset
to that margin. The address and write data lose the same offset of setup
time, which their several nanoseconds of slack allow.

Each macro clock pin has a branch of its own. A buffer beside a tap of
the ungated tree drives, through a repeater every 400 um, a buffer at the
pin. The tap is the one whose arrival puts the pin nearest the target,
searched within 2,000 um, since the trunk's early taps lie near the core's
centre, and the choice is refined from fresh arrivals until every pin is
within 0.05 ns of the target or no tap corrects it. The tree stage's
target is 0.85 ns early, on the placement estimate. That estimate reads the
registers' tree about 0.5 ns slower than extraction, while the branches are
mostly repeaters, so after routing the lead shrank unevenly (0.38 to
0.95 ns in run 06). The finish stage therefore moves the branches once
more, on the route stage's extraction, to a target of 0.75 ns: a branch's
delay is fitted over all branches as a constant plus a slope in length, and
each branch that misses by 0.05 ns or more moves to the tap whose predicted
arrival is nearest. The offset is each pin's arrival less the mean arrival
of the ``clk`` registers at the slow corner.

The early clock also eases hold on the macro inputs. At realistic slews
the address and data inputs need about 1.1 ns of hold at the slow corner
and 0.45 ns at the fast corner. The offset is set within 0.5 to 1.0 ns
from the read and hold slacks of the first clock tree run. Short paths
that still miss hold get delay cells, and room for up to about 500 inputs
is left beside the capture registers.

7 Power
=======

The grid carries ``VDD`` and ``VSS`` only, on the layers listed in the
following table.

============  ===========  ==========================================================
Layer         Direction    Use
============  ===========  ==========================================================
Metal1        east-west    rails along the standard-cell rows
Metal4        north-south  supply pins of the macros (``VDD!``, ``VDDARRAY!``, ``VSS!``)
Metal5        east-west    straps over each macro row, crossing the macros' Metal4 pins
TopMetal1     north-south  straps over the whole block, the block's supply pins
TopMetal2     east-west    chip grid, not used by the block
============  ===========  ==========================================================

The TopMetal1 straps reach the Metal1 rails through stacked vias where they
cross them, and they are the block's supply pins for the chip's TopMetal2
grid. The Metal5 straps join the macro pins ``VDD!`` and ``VDDARRAY!`` to
``VDD`` and ``VSS!`` to ``VSS``. Metal5 also carries signals, so its straps
are limited to the macro rows and to what the drop analysis asks for.

The static drop on each rail must stay within 3% of the supply. In a
hierarchy the limit is divided between the levels, since their drops add.
This block is flat, so the full 3% belongs to this level, measured from
its TopMetal1 pins, unless the chip assigns it less. The integration notes
give the share.

The strap width and pitch are derived from the workload power. The
switching activity of the sustained workload run gives the current, and
the static drop analysis of the grid sets the width and pitch that keep
the drop within the limit. The first power analysis gives the figures.

8 Test
======

The block has full scan with ``sg13g2_sdfrbpq`` flops, stitched after
synthesis into the 16 chains listed in the following table.

==========  ===========  ===========================================
Chains      Domain       Contents
==========  ===========  ===========================================
0 to 14     ``clk``      every ``clk`` flop, balanced in length
15          ``reg_clk``  every ``reg_clk`` flop
==========  ===========  ===========================================

No chain crosses a clock domain. No chain ends on the first stage of a
synchronizer, because the wire to a ``scan_out`` pin would load the stage
that most needs to settle quickly. In ``test_mode`` the reset
synchronizers are bypassed, so the resets come straight from the pins. The
clock gates are opened by ``scan_en``. The SRAMs are not tested through
scan.

A scan shift simulation of the netlist, one of the project's own checks,
flushes a pattern through every chain and compares it at ``scan_out``.

9 Timing
========

9.1 Corners and modes
---------------------

Every path is closed at the corners listed in the following table, with
5% OCV on cells and nets, early and late. The setup uncertainty is 0.21 ns
and the hold uncertainty 0.05 ns at both corners.
Beyond that uncertainty, hold is closed with a margin of at least 20 ps at
sign-off at every corner, so that the spread between two builds (about
5 ps) cannot take a path below zero. The base's last repair holds to
0.04 ns on its own extraction for that reason. The ECO finish stage
repairs hold only where it fails, so that it adds no cells away from the
change; its new paths must meet the same 20 ps at sign-off (run 15:
+0.057 ns at fast on the base, +0.025 ns with both ECOs).

==========================  ============  =================================
Corner                      Checks        Libraries
==========================  ============  =================================
slow, 1.08 V, 125 C         setup, hold   ``slow_1p08V_125C``
fast, 1.32 V, -40 C         hold          ``fast_1p32V_m40C`` (cells),
                                          ``fast_1p32V_m55C`` (macros)
==========================  ============  =================================

The three modes are listed in the following table. The clocks are
asynchronous to each other in every mode.

===============  ============  ============  ===========  ===============
Mode             ``clk``       ``reg_clk``   ``scan_en``  ``test_mode``
===============  ============  ============  ===========  ===============
``func``         7.1428 ns     40 ns         0            0
``scan_shift``   40 ns         40 ns         1            1
``scan_enable``  7.1428 ns     40 ns         free         1
===============  ============  ============  ===========  ===============

The ``scan_enable`` mode times the scan enable tree, which ``func`` holds
low and ``scan_shift`` holds high. It reads
``constraints/hymettus_cbf_scan_enable.sdc``, with the functional periods,
margins and port budgets, so the tree must close at speed from its input
delay of 40% of the ``clk`` period. At the shift period the tree has more
than 17 ns of slack, so a weak buffer on its trunk would still pass there.
A slew limit in the constraints cannot stand in for this check, because it
binds every net alike, and functional nets already reach 1.72 ns at the
slow corner.

9.2 Port budgets
----------------

The port budgets in ``func`` are listed in the following table. Every
minimum delay is 0 ns. The budgets count from the mean clock arrival at
the block's registers, so the clock tree's insertion delay is not charged
to the ports.

======================================================================  ===========  ========  ========
Ports                                                                   Clock        Input     Output
======================================================================  ===========  ========  ========
``ddc_data``, ``ddc_valid``                                             ``clk``      3.2 ns
``out_data``, ``out_port``, ``out_slot``, ``out_frame``, ``out_valid``  ``clk``                3.6 ns
``dl_in``                                                               ``clk``      2.9 ns
``dl_out``                                                              ``clk``                2.9 ns
``hop_strobe``                                                          ``clk``      3.9 ns
``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``                    ``reg_clk``  16 ns
``reg_ack``, ``reg_rdata``                                              ``reg_clk``            16 ns
======================================================================  ===========  ========  ========

Sign-off reads ``constraints/hymettus_cbf_func_held.sdc`` for ``func``,
which holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and
``constraints/hymettus_cbf_scan_shift.sdc`` for ``scan_shift``. The flow
reads ``constraints/hymettus_cbf_func.sdc``, the same constraints with
both pins free, so that shift paths and the reset bypass are timed and
repaired in the one flow mode.

In ``scan_shift`` the functional ports keep these delays. ``scan_in`` and
``scan_out`` have an input and an output delay of 16 ns on the clock of
their chain (40% of the shift period, as for the register port).

Every input is sampled by a register with no logic ahead of it, and every
output is driven by a register. Long paths are cut in the RTL until the
placed timing, with scan flops, clock gates, OCV and uncertainty in, is
within 5% of the period (0.36 ns).

9.3 Exceptions
--------------

No multicycle path is used. The only timing exceptions are listed with
their reasons in the following table.

==================================  ==================================================  =============================================
Paths                               Constraint                                          Reason
==================================  ==================================================  =============================================
from ``rst_n`` and ``reg_rst_n``    false path                                          asserted asynchronously and released through
                                                                                        ``reset_sync``, whose outputs are timed for
                                                                                        recovery and removal in their own domain
between ``clk`` and ``reg_clk``     ``set_max_delay 7.1428 -ignore_clock_latency``,     only the request and acknowledge levels cross
                                    false path for hold                                 on two-stage synchronizers, and the held
                                                                                        address and data are stable meanwhile. One
                                                                                        ``clk`` period is no longer than the
                                                                                        receiving side's second stage adds, so held
                                                                                        data settles before its level is seen
==================================  ==================================================  =============================================

The clock-domain crossing check of sign-off confirms that these are the
only crossings. The block is closed flat as one level, so there is no
hierarchy to time flat.

10 Late changes
===============

Two functional changes follow netlist freeze as ECOs on the routed
database, each as a revision of the block. The rounding revision changes
the output format. The hop-guard revision adds the hop guard on top of the
rounding revision. The clock tree, macros, pins and power grid stay frozen.

10.1 Points designed in
-----------------------

The changes and the points designed in for them are listed in the
following table.

=============  ==========================================  ============  ==================================================
ECO            Change                                      Size (est.)   Designed in
=============  ==========================================  ============  ==================================================
rounding       output gain stage from truncation to        about 100     format stage keeps at least 2.5 ns setup slack,
               round-half-even with symmetric saturation   gates         guard and sticky bits kept
hop guard      every output slot muted for one frame       about 40      ``CONTROL`` bit 1 reserved, boundary and mute
               after each hop boundary, when a new         gates and     points registered in the switch
               control bit is set                          three flops
=============  ==========================================  ============  ==================================================

In the base design the format stage holds only the truncation and
saturation between the product register and the output register. It keeps
at least 2.5 ns of setup slack at the slow corner, room for the
round-half-even increment and the symmetric saturation. Rounding needs the
bits that truncation drops, so the guard bit (product bit 13) and the
sticky bit (the OR of product bits 12 to 0) of I and Q are registered in
the product stage with a keep attribute. A netlist check after synthesis
confirms them before freeze.

``CONTROL`` bit 1 stays reserved and reads zero in the base design. The
hop boundary and the mute point are registered signals in the switch
strip, where the ECO's gates and flops will be placed.

Spare gates (NAND2, NOR2, INV, MUX2, XOR2 and AO21) are placed in groups in
the switch strip and the control corner after global placement, with their
inputs tied. The flow places six groups, four along the switch strip and
two in the control corner, each with two gates of every kind (72 gates),
their inputs on tie-low cells of at most eight loads, all marked
dont_touch. The clock leaves there keep a fanout of six or less, and the
placement density there stays below 55%. Each ECO must meet the limits in
the following table.

=================================================  =====================================
Rule                                               Limit
=================================================  =====================================
cells added                                        at most 250
placed cells moved                                 at most 1% (450 of the 45,064 in run 13)
new flops                                          join existing clock leaves and scan chains
proof                                              equivalent to the ECO's changed RTL
=================================================  =====================================

10.2 Rounding revision
----------------------

The gain is unsigned with 11 fraction bits, so 0x800 is unity and 0xFFF,
the maximum, is 1.9995. Let ``P`` be the 28-bit signed product of one
component of the source sample (16 bits) and the unsigned gain (12 bits), ``k = floor(P / 2^14)``
the kept bits 27:14, ``g`` the guard bit 13 and ``s`` the sticky bit, the
OR of bits 12 to 0. Each component of a routed slot is::

    r   = k + (g AND (s OR k[0]))
    out = min( max( r, -4095 ), 4095 )

``r`` is ``P / 2^14`` rounded to the nearest integer, with a tie going to
the even one. The output range is -4,095 to 4,095 for I and Q alike, so
the code -4,096 (0x1000) is never sent. A disabled slot is still sent as
zero. Latency, output timing, registers and every other behaviour are those
of the base design.

Some values of ``P / 2^14`` and their outputs are given in the following
table.

============================  ============  ==========  ===================================
``P / 2^14``                  Truncation    Rounding    Note
============================  ============  ==========  ===================================
2.5                           2             2           tie, to even
3.5                           3             4           tie, to even
-2.5                          -3            -2          tie, to even
-3.5                          -4            -4          tie, to even
2.5 + 2^-14                   2             3           just above a tie
2.5 - 2^-14                   2             2           just below a tie
-2.5 - 2^-14                  -3            -3          just above a tie in magnitude
4,095.5                       4,095         4,095       rounds to 4,096, clamped
-4,095.5                      -4,096        -4,095      rounds to -4,096, clamped
-4,096                        -4,096        -4,095      clamped
4,095.875 (32,767 x 0x800)    4,095         4,095       rounds to 4,096, clamped
-8,190 (-32,768 x 0xFFF)      -4,096        -4,095      clamped
============================  ============  ==========  ===================================

The change lies in the next-state logic of the output register
``u_slot_switch.out_data`` alone. That logic reads the product registers
``kept_i``, ``kept_q``, ``guard_i``, ``guard_q``, ``sticky_i`` and
``sticky_q`` and keeps the load enable ``valid_6``. No flop is added and no
other register changes.

10.3 Hop-guard revision
-----------------------

The hop-guard revision holds the rounding revision and adds the hop guard.
``CONTROL`` bit 1 is ``HOP_GUARD`` (read and write, reset 0). A hop is
taken at a map boundary when a hop is pending there, with the rule of the
interface document (section 5.3). Let frame ``f`` be the output frame that
such a hop applies to, the first frame sent on the new map. ``E_f`` and
``H`` are those of the interface document (section 5.3). ``hop_taken``
samples the boundary, the pending hop and ``HOP_GUARD`` at the edge at
which the active map takes ``NEXT_MAP``, from the same pending flag, so a
frame is muted exactly when its hop is taken. The mute acts at the entry
select register, one stage after the map read, and ``mute_frame`` is
loaded before slot 0 of the frame reaches that register. If
``HOP_GUARD`` is set at cycle ``E_f - H + 2``, the cycle at which
``NEXT_MAP`` is taken, all 256 slots of frame ``f`` are muted. A muted slot
is sent as a disabled one, with I and Q zero. ``out_valid``, ``out_frame``,
``out_port`` and ``out_slot`` keep the timing and values of the base
design, and the frame before ``f`` and the frames after it are sent as
usual unless a hop of their own mutes them.

The outcome of each case is given in the following table.

=========================================  =====================================================================
Case                                       Outcome
=========================================  =====================================================================
hop with ``HOP_GUARD`` set                 frame ``f`` muted, all 256 slots
hop to the map already active              a hop all the same, frame ``f`` muted
strobe with ``HOP_ENABLE`` clear           no hop, no frame muted
``HOP_GUARD`` set in mid-frame             frames whose boundary has passed are sent as usual; the next hop
                                           mutes its frame
``HOP_GUARD`` cleared in a muted frame     the frame stays muted to slot 255; the next hop mutes nothing
``HOP_GUARD`` written near a boundary      the value at ``E_f - H + 2`` decides, as for ``NEXT_MAP``
hop whose boundary falls in a muted        each hop mutes its own frame, so hops at consecutive boundaries
frame (back-to-back hops)                  mute consecutive frames; a mute never starts or ends inside a frame
``rst_n`` in a muted frame                 output stops as after any ``rst_n``; ``HOP_GUARD`` and the mute are
                                           cleared; frame 0 after the reset is muted only if ``HOP_GUARD`` is
                                           set again and a hop is taken at its boundary
``reg_rst_n`` alone in a muted frame       no effect on the ``clk`` domain: the frame stays muted and
                                           ``HOP_GUARD`` keeps its value
both resets in a muted frame               as ``rst_n`` alone
=========================================  =====================================================================

The guard adds three flops in the ``clk`` domain, listed in the following
table. Each is reset to 0 asynchronously by the ``clk`` domain reset
(``rst_n`` through ``u_clk_reset_sync``, or the pin in ``test_mode``) and
never by ``reg_rst_n``.

==================================  ===================================================================
Flop                                Function
==================================  ===================================================================
``u_control_registers.hop_guard``   ``CONTROL`` bit 1, written with ``HOP_ENABLE``
``u_slot_switch.hop_taken``         set for one cycle after a boundary at which a hop is taken with
                                    ``HOP_GUARD`` set
``u_slot_switch.mute_frame``        loaded from ``hop_taken`` in the cycle after each boundary
                                    (``map_first``), and held for the frame
==================================  ===================================================================

``mute_frame`` clears the entry select of every slot of the frame, so the
slot's gain and enable read as zero and the product is zero. The mute acts
on the map capture stage, away from the format stage, and the page reads
go on as before. ``hop_pending`` and ``HOP_GUARD`` come from the control
corner, so ``hop_taken`` gives them a cycle of their own to cross to the
switch strip. Besides the three new flops, the next-state logic of
``u_slot_switch.entry_select`` (4 bits) and of
``u_control_registers.access_rdata`` bit 1 changes. ``slot_switch`` gains
the inputs ``hop_pending`` and ``hop_guard``, and ``control_registers``
gains the output ``hop_guard``.

10.4 Building the revisions
---------------------------

The frozen ``rtl/`` and ``tb/`` stay as they are, so make rebuilds the base
database from them. Each revision is a unified diff against the repository
root for ``rtl/``, ``tb/`` and ``design.json``. ``eco/rounding/rounding.patch``
applies to the frozen sources, and ``eco/hop_guard/hop_guard.patch``
applies on top of it. ``scripts/eco_apply.sh`` copies ``rtl/``, ``tb/``,
``model/``, ``tests/`` and ``design.json`` into a build folder and applies
the chain of the revision with ``patch -p1``. It stops when a hunk fails or
needs fuzz. ``make eco-bench ECO=rounding`` or ``ECO=hop_guard`` builds that
copy under ``build/eco/<revision>/src`` and runs the bench and coverage
checks of sign-off on it.

The reference model takes the rounding revision as an option
(``route(..., rounding=True)``), and truncation stays the default.
``tests/make_cases.py`` writes the expected output of the rounding
revision into ``tests/cases/`` beside the base files, which stay as they
were.

Each revision's layout is built on the routed database of its start, the
base's final database for the rounding revision and the rounding
revision's for the hop guard (``flow/eco.mk``). The patched RTL is
synthesized with the flow's own script, and ``flow/eco_patch.py`` finds
the registers whose next state changed by simulating both netlists on
65,536 patterns, half of them with each bus near all ones or all zeros,
and adds the registers that ``flow/eco.mk`` lists. It writes an edit
script that copies the fan-in cones of those registers from the new
netlist into the database, with new flops as scan flops of the base's
kind. ``flow/eco.tcl`` applies it, removes the gates left without load,
places each new cell beside its loads with every other cell locked, puts
each new flop on the nearest clock leaf with five sinks or fewer and into
the shortest scan chain at its nearest flop, and routes the touched nets
incrementally. ``flow/eco_finish.tcl`` repairs on the extraction per
corner, fills and writes the final views. A new flop goes only on a leaf that
traces to the same root as its clock in the new netlist (the clock port,
or the same clock gate), and only into a chain of the same clock port, a
different chain for each new flop. Its scan enable joins the nearest leaf
of the domain's scan enable tree, a net that drives only scan enable and
clock gate enable pins, with six loads or fewer, measured to the leaf's
nearest pin. The other two places of the fanout limit of 8 are kept for
antenna diodes of the reroute. A leaf within 150 um takes the flop
directly. A farther leaf feeds an ``sg13g2_buf_4`` of the flop's own,
placed beside the leaf's nearest pin, and that buffer's net is a leaf for
the next new flop. No repair of the ECO stages resizes, splits or moves a
cell of the tree. The edit stage lists the tree of its start, the tree is
dont_touch during the repairs, and each stage stops when a tree cell
changes its master or place or a load leaves its net. The finish stage
reports the tree's worst slew at the slow corner. The new flop's reset
joins the synthesized reset net, which the repair round buffers to the
limits. The sweep of unloaded gates skips dont_touch cells, so the spare
gates stay, and a new gate of a spare's kind takes a free spare within
60 um. Sign-off of each revision compares it with its start database
(``[frozen]``), counts the cells added and moved against the limits of
section 10.1 (1% of the base's placed cells, fill aside), and proves its
final netlist against the synthesized patched RTL (``equiv``) and the
patched RTL (``rtl``), with ``scan_en`` and ``test_mode`` held at 0.

11 RTL freeze
=============

The RTL is frozen at commit ``112c468``: every file under ``rtl/`` is as
that commit left it. The freeze follows the whole sign-off run of the first
full pass (``runs/04_whole_signoff.rst``), whose failures lay in the flow
(slew and capacitance at the macro pins) and in the bench (reset and clock
edges at time 0 in gate-level runs), and called for no RTL change. From the
freeze on, the bench's coverage (90% of lines and branches) and its mutants
are judged on every landing.

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the change and its reason are recorded in ``runs/``.
One such change followed. The register port gained an engaged level from
``clk`` to ``reg_clk`` (three flops), because the bench run
``test=reg_ratios`` failed at ``clk`` periods of 97 and 76 ns (design
review finding 15, ``runs/08_register_port.rst``). The
two functional changes of section 10 follow as ECOs on the routed
database, each with its changed RTL.

12 Derivative at 8 taps
=======================

12.1 Level and sources
----------------------

The derivative ``hymettus_cbf_t8`` is the block at the planned
``TAPS`` = 8, with 8 tap banks and 14 macros, and with the hop guard of
section 10.3 in its RTL. It keeps truncation in the format stage, since
the rounding change still awaits the operator's approval, and it keeps the
stage's reserve for it. Its ports, clocks, modes, register map and port
budgets are those of the base. Only the top module's name differs, so that
its GDS, LEF and Liberty views never merge with the base's.

Its sources are not kept under ``rtl/``. ``scripts/derivative_apply.sh``
copies the base's ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json`` to ``build/hymettus_cbf_t8/source`` and applies the patches
of ``derivative/hymettus_cbf_t8/`` in name order, refusing any that needs
fuzz or an offset. It then writes the bench's cases at 8 taps with the
copy's ``tests/make_cases.py``. The patches are listed in the following
table.

==============================  ==============================================================
Patch                           Change
==============================  ==============================================================
``01_hop_guard.patch``          hop guard on ``CONTROL`` bit 1 as in section 10.3, with its
                                bench cases, written against the base without the rounding
                                change
``02_taps_8.patch``             ``TAPS`` = 8, and the bench reads the copy's cases
``03_top_name.patch``           top module ``hymettus_cbf_t8`` in ``rtl/hymettus_cbf_t8.sv``,
                                and in the benches of the four-state and scan checks
``04_operand_stage.patch``      register stage between the tap capture registers and the
                                multiplier operands (12.5)
==============================  ==============================================================

``make t8-TARGET`` runs any target of the flow at this level, in
``build/hymettus_cbf_t8``, with the settings of
``derivative/hymettus_cbf_t8/settings.mk`` read after the base's. The
base's files keep their content, and ``make`` builds the base as before.

12.2 Planned size
-----------------

The count per unit in the following table comes from the hierarchical
synthesis of the patched copy (``make t8-units``). The first flat
synthesis gives 37,781 cells and 14 macros, of which 296 are buffers that
the floorplan stage removes, so 37,485 cells enter placement with 11,541
flops. The plan's estimate was about 37,500. Against the base (section
5.2), the MAC grows by 3,001 cells and the tap delay line by 418, mostly
the 192 flops of the operand stage, and the coefficient ROM by 700.

=========================  =======  ======  ======  =============
Unit                       Cells    Flops   Macros  Area um2
=========================  =======  ======  ======  =============
``u_fft32_sdf``            22,417   8,882   0       557,531
``u_polyphase_mac``        11,146   352     0       116,743
``u_slot_switch``          4,358    360     2       51,416
``u_coefficient_rom``      1,884    128     0       20,182
``u_input_sequencer``      1,635    669     0       42,763
``u_tap_delay_line``       1,139    450     8       27,236
``u_register_port``        707      226     0       14,726
``u_map_store``            449      99      4       7,709
``u_downlink_pipe``        421      420     0       20,583
``u_control_registers``    257      45      0       3,954
other                      58       8       0       675
total, hierarchical        44,471   11,639  14      863,517
total, flat                37,781   11,541  14      --
=========================  =======  ======  ======  =============

Sign-off's size bar for this level is 75,000 cells.

12.3 Outline
------------

The outline is computed once, by the rule of section 5.1, from the netlist
that enters placement. The figures are those of the floorplan stage's
report in the following table.

=============================================  ===================
Item                                           Value
=============================================  ===================
standard cells                                 817,322 um2
scan growth, 11,541 flops                      167,520 um2
macros, 14                                     692,839 um2
sum                                            1,677,681 um2
core area at 46%                               3,647,133 um2
core, rounded to 4,867 sites and 412 rows      2,336.16 um by 1,557.36 um
starting utilization                           46.11%
die, with the base's pin margins               2,356.32 um by 1,580.04 um
die area                                       3,723,080 um2
=============================================  ===================

The die stays below the specification's 3,770,000 um2. The outline is
kept as the fixed settings ``CORE_WIDTH`` and ``CORE_HEIGHT``.

12.4 Floorplan
--------------

The tap block fills all four bank rows. Banks 0 and 1 (R0) sit over banks
2 and 3 (MX) around channel A at the north edge, and banks 4 and 5 (R0)
over banks 6 and 7 (MX) around channel B at the south edge. Each stack is
317.6 um tall, so the band between them, where the MAC and the input band
are placed, is 922 um high.

In the base, channel A held all of the tap block's overflow at reduced
routing capacity, because its read data can leave only around the ends of
the bank row. The derivative has two such channels, so its two bank
columns stand 120 um apart (``BANK_GAP``) and both channels drain through
the gap straight into the MAC band. Two macro widths and the gap give a
tap block of 953.3 um. The rest of the extra width goes to the FFT region,
and the switch column, switch strip and crossing channel keep the base's
rules. The edge-row alternative does not fit at 8 banks, since four banks
on each edge would leave about 150 um for the 220 um crossing channel.

The floorplan is judged at global route, before any detailed routing, by
``make t8-judge-floorplan`` on the clock tree's stage: overflow at the
flow's settings, the tap block's overflow at half the routing capacity
that the flow leaves, and the slack of the capture-to-operand paths on the
global routes, each against the base's figure.

12.5 Timing and latency
-----------------------

The tap banks' read data takes a cycle of its own from the capture
registers in the channels to the MAC. The operand stage registers the
selected tap data (the capture register, the new sample for the written
bank, or zero before a bank is written) on the cycle after each access,
with its own clock gate enabled by the capture cycle. ``tap_valid`` and
``tap_first`` are delayed by one cycle with it. The coefficient ROM loads
on the delayed ``tap_valid``, still from the branch and write-bank
registers of the same access, which change only at the next access two
cycles later. The stage adds one cycle to the budget of section 4.6, so
the latency is 1,058 cycles (``FIGURE latency_cycles 1058`` in every run
of the bench at this level), 142 below the limit. Throughput stays at one
output every two cycles.

The adder tree sums eight products. It gets a pipeline stage of its own
only if its placed slack falls below 5% of the period (0.357 ns). The
MAC's worst placed slack at the clock tree's stage is 0.863 ns, so no
stage is added.

12.6 Test, power and hand-off
-----------------------------

The derivative has the base's sixteen scan chains, balanced again by the
stitch stage for its flop count, its clock gating, and its power grid. The
SRAM grid is defined on every macro of the SRAM's master, so its Metal5
straps cover banks 6 and 7 as well. The static drop limit stays at 3% per
rail. Its hand-off views (GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF per corner and SDC per mode) carry the name
``hymettus_cbf_t8`` and are built by ``make t8-handoff``. The integration
document lists both blocks.

12.7 Power
----------

Release 1.2 lowers the derivative's power on the workload at the typical
corner to at most 130 mW, of which at most 28 mW in the clock network. The
block's behaviour is unchanged cycle for cycle, with the same latency,
throughput, register map and ports. A patch of the derivative's chain and
the settings of its clock tree carry the change.

Each FFT delay line of N words (128, 64, 32, 16 and 8) is held as four
interleaved sub-lines of N/4 words (patch 05). Input n is written into
sub-line n mod 4, which alone shifts, and the stage reads the tail of that
sub-line through a 4:1 multiplexer, so the delay stays exactly N. The stage
index starts at N, a multiple of 8, so its two low bits give n mod 4. Each
sub-line has its own clock gate, enabled by the stage's input valid and
its sub-line number, and a line flop is then clocked at one input in four.
The butterfly result registers keep a gate of their own on the input
valid.

Registers that load on an enable stay on the clock they had. Gating the
groups that pay for a gate saved about 2 mW, but made their subtrees
early and left the ``scan_enable`` port-register spread at 0.489 ns
against 0.5 ns, so it was not adopted.

The clock tree builder uses ``sg13g2_buf_4`` at the leaves, whose six
sinks and 50 um of wire keep the registers' clock-pin slew within the
limit, ``sg13g2_buf_8`` in the tree and ``sg13g2_buf_16`` at each net's
root, and adds no dummy loads. The flow splits a net with more loads than
a leaf may have with a buffer sized to the pin and wire load of its group. The
SRAM branches keep their ``sg13g2_buf_16`` and ``sg13g2_buf_8`` cells.
