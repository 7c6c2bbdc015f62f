.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the block boundary
.. ===========================================================================

=====================================
Hymettus-CBF block interface
=====================================

Hymettus-CBF takes eight complex sample lanes from the down-converters,
splits each lane into 32 subchannels with a polyphase filter bank and a
32-point FFT, and sends the 256 subchannel samples of each frame to 256
output slots under one of four routing maps. A 210-bit downlink bus of the
neighbouring slice passes through the block on two register stages. This
document gives every port and register, and the behaviour at the block
boundary, in enough detail to verify the block from it.

1 Conventions
=============

All times are counted in cycles of the clock named. "Edge n" is the n-th
rising edge of that clock. An input "at cycle n" is the value sampled at
edge n. An output "at cycle n" is the value driven after edge n-1 and
sampled by the receiver at edge n. A cycle after an asynchronous event,
such as the release of a reset, counts from the first edge of the clock
named after the event, which samples the first such cycle. Vectors are
little-endian, and signed values are two's complement. ``floor`` is
rounding towards minus infinity (an arithmetic right shift). ``sat_W(x)`` clamps ``x`` to the range of a
W-bit signed number, from -2^(W-1) to 2^(W-1)-1.

The sizing parameter ``TAPS`` (taps per polyphase branch) lies between 6
and 10. The figures below hold for any legal ``TAPS``. The value built is
given in the specification.

2 Ports
=======

The ports are listed by block edge in the following table.

=========================  =====  ======  ========  =========================================
Port                       Dir    Width   Clock     Function
=========================  =====  ======  ========  =========================================
``clk``                    in     1       --        main clock, 140 MHz
``rst_n``                  in     1       --        ``clk`` domain reset, active low
``reg_clk``                in     1       --        register port clock, 25 MHz
``reg_rst_n``              in     1       --        ``reg_clk`` domain reset, active low
``ddc_data``               in     192     clk       lane ``l`` in bits 24l+23:24l, I in 23:12, Q in 11:0
``ddc_valid``              in     8       clk       one bit per lane
``out_data``               out    26      clk       routed sample, I in 25:13, Q in 12:0
``out_port``               out    3       clk       output port of the slot
``out_slot``               out    5       clk       slot within the port
``out_frame``              out    1       clk       first slot of an output frame
``out_valid``              out    1       clk       routed sample present
``dl_in``                  in     210     clk       downlink bus from the neighbouring slice
``dl_out``                 out    210     clk       downlink bus, two cycles later
``hop_strobe``             in     1       clk       one-cycle hop request
``reg_req``                in     1       reg_clk   register request
``reg_wr``                 in     1       reg_clk   1 for a write
``reg_addr``               in     16      reg_clk   byte address
``reg_wdata``              in     32      reg_clk   write data
``reg_ack``                out    1       reg_clk   register acknowledge
``reg_rdata``              out    32      reg_clk   read data, valid while ``reg_ack`` is high
``scan_en``                in     1       --        scan shift enable
``test_mode``              in     1       --        test mode, resets taken from the pins
``scan_in``                in     16      --        scan chain inputs
``scan_out``               out    16      --        scan chain outputs
=========================  =====  ======  ========  =========================================

``test_mode`` and ``scan_en`` are held low in functional operation. Every
functional input is sampled by a register with no logic ahead of it, and
every functional output is driven by a register.

3 Sample stream in
==================

3.1 Lanes and rounds
--------------------

Each lane delivers one complex sample every 16 cycles on average. A sample
is taken at every cycle in which its ``ddc_valid`` bit is high. The block
serves the lanes in a fixed round of 16 cycles, lane ``l`` at round cycle
``2l``. Each lane has a two-entry queue between the port register and its
round slot.

The first round starts when the first sample of lane 0 after ``rst_n`` is
released reaches the sequencer. Let edge 0 be the edge at which that first
``ddc_valid[0]`` is sampled high. Round ``r`` (r = 0, 1, ...) then takes
lane ``l``'s queue head in a fixed cycle ``D + 16r + 2l``, where ``D`` is a
constant of the implementation (section 7). The schedule never slips and
never stops until the next ``rst_n``.

Round ``r`` carries branch ``b = r mod 32`` of frame ``f = floor(r / 32)``
for all eight lanes. Lane ``l`` is input port ``l``. A frame is therefore
32 samples per port, 256 samples in all, and lasts 512 cycles.

To keep the latency fixed, each down-converter must deliver at a fixed
phase within the round. Lane 0 delivers sample ``k`` (k = 0, 1, ...) at
cycle ``16k``. Lane ``l`` delivers sample ``k`` at cycle ``16k + P_l`` with
a fixed phase ``P_l`` in 0 to 15. Any fixed set of phases gives the same
output.

3.2 Underflow and overflow
--------------------------

If a lane's queue is empty at its slot, the slot takes a zero sample (I and
Q zero). A sample that arrives in the cycle of its lane's slot is queued
after the slot has taken. If a lane delivers a sample while its queue holds
two samples and the slot of that cycle does not take one, the new sample
is lost. Either event sets the lane's sticky flag in ``STATUS`` (section
6), but only once the lane is armed. A lane is armed by its first sample after ``rst_n`` is
released, so a lane whose first sample comes after its first slots sets no
flag for them. A slot of a lane that is not yet armed takes zero.

A lost sample or a zero slot does not move the schedule. The queue keeps
its samples in order, so the effect of an underflow on a lane's later
samples depends on its phase. A lane that delivers each sample within the
16 cycles before its slot holds at most one sample at the slot, and its
later samples keep their rounds after an underflow. A lane with an earlier
phase runs with two samples queued, and a missing sample then moves its
later samples one round earlier. After an overflow the lost sample is the
newest one, and the queue keeps its two older samples.

Samples are taken from the fourth cycle after ``rst_n`` rises. A sample in
an earlier cycle may be lost.

4 Signal processing
===================

The block is bit-exact to the reference model ``model/hymettus_model.py``.
The arithmetic is defined below.

4.1 Polyphase filter
--------------------

The prototype filter ``h[n]``, n = 0 to 32·TAPS-1, has 16-bit signed
coefficients generated by ``model/coefficients.py``. They are scaled so
that for every branch ``b`` the sum of ``|h[32m+b]|`` over m is at most
32,767.

Let ``x_p[f][b]`` be the complex sample of port ``p``, frame ``f``, branch
``b`` (the sample that round ``32f+b`` took for lane ``p``). The filter
output of that port, frame and branch is::

    y_p[f][b] = sat_16( floor( S / 2^11 ) )
    S         = sum over m = 0..TAPS-1 of h[32m + 31 - b] * x_p[f-m][b]

computed separately for I and Q. Branch ``b`` meets the coefficients in
reverse order within each block of 32, which makes the bank a convolution
with ``h`` followed by decimation by 32. A sample of a frame before frame 0
is zero, so the output after ``rst_n`` equals that of a filter started from
a zero state. With the scaling above ``floor(S / 2^11)`` stays within
-32,767 to 32,766, so the saturation never acts. It is kept as a guard.

4.2 FFT
-------

For each port and frame, the 32 filter outputs ``v[n] = y_p[f][n]``
(n = 0 to 31) pass through five butterfly stages, s = 0 to 4, with
half-span ``L = 16 >> s``. Each stage works on the vector in place. For
every block start ``g`` (a multiple of ``2L``) and every ``i`` below
``L``, with ``a = v[g+i]`` and ``c = v[g+i+L]``::

    v[g+i]   = floor( (a + c) / 2 )
    v[g+i+L] = floor( (a - c) / 2 )

for I and Q separately. After the butterflies of stages 0 to 3, every
position ``q`` is multiplied by a rotation ``R_s(q)``:

=====  ==========================================================
Stage  Rotation of position q (0 to 31)
=====  ==========================================================
0      ``-j`` for q = 24 to 31, none elsewhere
1      ``W^e`` with e = (q mod 8) · bitrev2(floor(q / 8))
2      ``-j`` for (q mod 8) = 6 or 7, none elsewhere
3      ``W^e`` with e = 4 · (q mod 2) · bitrev2(floor((q mod 8) / 2))
4      none
=====  ==========================================================

``bitrev2`` reverses two bits (0, 2, 1, 3). ``W^e`` is
``exp(-j·2π·e/32)``, held as ``C(e) = round(cos(2πe/32) · 2^14)`` and
``S(e) = round(sin(2πe/32) · 2^14)`` (half away from zero), so that
``W^e = (C - jS) / 2^14``. A product with ``W^e`` is::

    re = sat_16( floor( (a·C + b·S + 2^13) / 2^14 ) )
    im = sat_16( floor( (b·C - a·S + 2^13) / 2^14 ) )

for an input ``a + jb``. At e = 0 this returns the input unchanged. A
product with ``-j`` turns ``a + jb`` into ``sat_16(b) + j·sat_16(-a)``.

After stage 4, position ``q`` holds subchannel ``bitrev5(q)``. Subchannel
``c`` of port ``p`` is the sample ``X_p[f][c]`` at source address
``{p, c}`` (port in bits 7:5, subchannel in bits 4:0). The stage
arrangement is that of a radix-2^2 decimation-in-frequency FFT. The
scaling by one half at every stage prevents overflow in the butterflies,
at a bias of about a quarter of an LSB per stage from the floor. A
rotation can raise one component to about 46,300, and the saturation at
every rotation clamps it. A frame that saturates there also disturbs its
other subchannels, as the reference model does.

4.3 Switch and output format
----------------------------

Each map holds 256 entries, one per output slot ``s`` (0 to 255). An entry
holds the source address in bits 7:0, the unsigned gain ``G`` (format
1.11, 0x800 is unity) in bits 19:8 and the enable in bit 20.

For output slot ``s`` of frame ``f`` under map ``M``, with
``X = X_src[f]`` the source sample (16-bit I and Q)::

    out_I = sat_13( floor( X_I · G / 2^14 ) )     if enabled, else 0
    out_Q = sat_13( floor( X_Q · G / 2^14 ) )     if enabled, else 0

The division by 2^14 removes the 11 fraction bits of the gain and the three
low bits of the 16-bit sample. ``sat_13`` clamps to -4,096 to 4,095.

5 Output stream and frame timing
================================

5.1 Output order
----------------

Every output frame carries the 256 slots in order, one every two cycles,
with ``out_valid`` high in the cycle of each slot and low in the cycle
between. ``out_port`` is ``s[7:5]``, ``out_slot`` is ``s[4:0]``, and
``out_frame`` is high with slot 0 and, since it holds, in the cycle after
it. A disabled slot is sent as zero with ``out_valid`` high. ``out_data``,
``out_port``, ``out_slot`` and ``out_frame`` hold their values in the
cycles where ``out_valid`` is low. ``rst_n`` clears ``out_port``,
``out_slot`` and ``out_frame``, and ``out_data`` holds.

After ``rst_n``, ``out_valid`` stays low until frame 0 is sent. From then
on the output stream never pauses.

5.2 Latency
-----------

Let ``E_f`` be the cycle in which slot 0 of frame ``f`` is sent
(``out_frame`` and ``out_valid`` high). The latency ``E_f - 16·32·f``,
measured from the cycle of frame ``f``'s first sample on lane 0, is the
constant ``LATENCY`` of section 7, at most 1,200 cycles.

5.3 Map boundary and hop
------------------------

The map used for a frame is chosen once per frame, at the frame's map
boundary. A hop request changes the active map at a boundary.

``hop_strobe`` is a one-cycle pulse. A strobe at cycle ``t`` with
``CONTROL.HOP_ENABLE`` set applies to the first output frame whose
``E_f`` satisfies ``E_f >= t + H``, where ``H`` is the constant of section
7. That frame and all later ones use the map that ``NEXT_MAP`` names at
cycle ``E_f - H + 2``. Several strobes before one boundary act as one.
A strobe while ``HOP_ENABLE`` is clear is ignored. ``STATUS.HOP_PENDING``
is set from cycle ``t + 2`` after a strobe at cycle ``t`` until the
boundary that takes it.

The active map after ``rst_n`` is map 0. ``hop_strobe`` is ignored while
``rst_n`` is low and in the first two cycles after it rises.

6 Registers
===========

6.1 Register map
----------------

The registers are byte addressed with 32-bit words. An address that is not
listed reads zero and ignores writes. Every access is acknowledged.

=============  ============  ======  =========================================================
Address        Name          Access  Contents
=============  ============  ======  =========================================================
0x0000         ``ID``        RO      0x4843_4246
0x0004         ``CONTROL``   RW      bit 0 ``HOP_ENABLE`` (reset 1), bit 1 reserved (reads 0)
0x0008         ``NEXT_MAP``  RW      bits 1:0, the map that the next hop selects (reset 0)
0x000C         ``STATUS``    RO/W1C  see 6.2
0x1000-0x1FFC  ``MAP``       RW      map ``m`` slot ``s`` at 0x1000 + 0x400·m + 4·s, bits 20:0
=============  ============  ======  =========================================================

Bits that are not listed read zero. A write to bits 31:21 of a map entry is
ignored.

6.2 STATUS
----------

The fields of ``STATUS`` are listed in the following table. Writing 1 to a
W1C bit clears it. If a flag is set and cleared in the same cycle, it stays
set.

======  ==================  ======  ==============================================
Bits    Field               Access  Meaning
======  ==================  ======  ==============================================
7:0     ``UNDERFLOW``       W1C     lane ``l`` had an empty queue at its slot
15:8    ``OVERFLOW``        W1C     lane ``l`` lost a sample to a full queue
16      ``WRITE_DROP``      W1C     a map write was dropped because its map was active
17      reserved            RO      reads 0
19:18   ``ACTIVE_MAP``      RO      the map in use for the current frame
20      ``HOP_PENDING``     RO      a hop strobe waits for its boundary
======  ==================  ======  ==============================================

6.3 Map access
--------------

The switch reads the active map once in every slot. The register port reads
any map and writes any map that is not active. A write is performed in one
``clk`` cycle. If its map is the active one in that cycle, the write is
dropped, ``WRITE_DROP`` is set, and the access is still acknowledged. A
write to the map that a pending hop will select is performed, and the new
entry is in use from the boundary on. Whether a write near a boundary finds
its map idle or active depends on the cycle in which it is performed, which
the host does not control: the host must read ``WRITE_DROP`` to learn the
outcome. A read of the active map returns the entry that the switch uses in
that frame.

After ``rst_n`` is released, the block clears every entry of all four maps
(all zero: enable low) in 256 cycles. No register access is performed
until the clear ends, so an access that arrives meanwhile waits for it.

7 Constants of the implementation
=================================

The constants below are fixed by the RTL and measured by the testbench.

=============  =======  =====================================================
Name           Value    Meaning
=============  =======  =====================================================
``D``          14       cycle of round 0's lane 0 slot after the first sample
``LATENCY``    1057     cycles from a frame's first lane 0 sample to its slot 0
``H``          10       hop strobe to ``out_frame`` of the first frame it applies to
=============  =======  =====================================================

8 Register port
===============

8.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The host sets ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``. It lowers ``reg_req`` once ``reg_ack`` is high, and keeps
``reg_wr``, ``reg_addr`` and ``reg_wdata`` until it lowers ``reg_req``. If
``reg_ack`` falls while ``reg_req`` is still high, as ``reg_rst_n`` can
cause, the request is pending again, and the host keeps it until
``reg_ack`` rises again. The block lowers ``reg_ack`` after it sees
``reg_req`` low. For a read, ``reg_rdata`` is valid in every cycle in which
``reg_ack`` is high. The next request may be raised once ``reg_ack`` is
low.

The access is performed in the ``clk`` domain. From ``reg_req`` high to
``reg_ack`` high takes about 4 ``reg_clk`` cycles plus 8 ``clk`` cycles, and
a host that answers at once carries one access every 9 ``reg_clk`` cycles
for a register and every 10 for a map entry at the functional clocks. The
handshake holds at any ratio of the two clocks. It is tested with ``clk``
periods from 7.1428 ns to 400 ns (``reg_clk`` at 40 ns), among them 60, 97
and 250 ns and one period drawn per seed.

8.2 Resets and the register port
--------------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The two domains meet only through the
request and acknowledge levels, each crossing on a two-stage synchronizer,
so either reset may come at any time without the other.

The outcome of each reset against the register port is given in the
following table. A request is pending from the rise of ``reg_req`` until
the block sees ``reg_req`` low, also after its acknowledge.

================================  ===========================================================
Event                             Outcome
================================  ===========================================================
``rst_n`` alone, idle             registers, flags, maps and the switch restart; the map clear runs
``rst_n`` alone, request pending  the access is performed after the clear ends and is acknowledged;
                                  a write that was already performed may be performed a second time
``rst_n`` alone, just performed   an access performed in ``clk`` shortly before ``rst_n`` falls may
                                  still be acknowledged up to three ``reg_clk`` cycles after it falls;
                                  the reset then undoes its effect, unless ``reg_req`` is still high
                                  when the clear ends
``reg_rst_n`` alone, idle         ``reg_ack`` low; ``clk`` domain state unchanged
``reg_rst_n`` alone, in flight    ``reg_ack`` low, the request is abandoned; an access already begun in
                                  ``clk`` completes, so a register or map entry holds either its old or
                                  its new value; with ``reg_req`` still high it is taken again as new
                                  once the ``clk`` side has ended that access, and may be performed a
                                  second time
both together                     as ``rst_n`` alone, with no request pending
================================  ===========================================================

``reg_ack`` does not rise for an access that has not been performed, and
an access is never performed while the ``clk`` domain is in reset. The
``reg_clk`` side learns of ``rst_n`` only through the acknowledge level and
its two-stage synchronizer, so an acknowledge already on its way when
``rst_n`` falls can still arrive, as the table states. ``reg_ack`` stays
low while ``reg_rst_n`` is low. A host that keeps ``reg_req`` high through
either reset is always acknowledged in the end.

Besides the acknowledge, the ``clk`` side returns an engaged level. It is
high while the ``clk`` side sees the request level high, performs an
access or holds its acknowledge, and it crosses to ``reg_clk`` on its own
two-stage synchronizer. A new request is taken only when both the
acknowledge and the engaged level are seen low. An acknowledge that comes
while no request of the port's own is outstanding is ignored.

The request level is sampled by a two-stage synchronizer in ``clk``. An
access starts in the cycle after the second stage reads high, unless the
map clear is running, and the engaged level rises at the second ``clk``
edge after the first stage sampled the request. A request seen while the
map clear runs is not stored: it is performed only if its level is still
high when the clear ends. The access takes ``reg_wr``, ``reg_addr`` and
``reg_wdata`` from field registers that load only when the ``reg_clk``
side takes a request and have no reset, so an access begun in ``clk``
always uses the fields of one request. The read data register in ``clk``
has no reset either, so a read acknowledged after ``rst_n`` returns the
data that its access read.

After ``reg_rst_n`` is released, a request abandoned by the reset may
still be performed in ``clk``. The last ``clk`` edge that can sample the
abandoned request level comes no later than the reset, so its engaged
level is high two ``clk`` cycles after the reset falls. ``reg_rst_n`` lasts
at least three ``clk`` cycles, which leaves one ``clk`` cycle of margin
before the ``reg_clk`` reset synchronizer even begins to release. The
``reg_clk`` side then takes no request in the first two ``reg_clk`` cycles
after its reset is released, while the acknowledge and engaged
synchronizers fill from their reset value of zero. The engaged level stays
high until the abandoned access has ended and the ``clk`` side has seen
the request level low. The acknowledge of an abandoned access therefore
never answers a later request, at any ratio of the two clocks.

8.3 Minimum reset lengths
-------------------------

Each reset has a minimum length in both clocks, given in the following
table. Where two figures are given, the longer one applies.

=============  ==============  ===========  ====================  ===================
Reset          ``reg_clk``     ``clk``      functional clocks     ``clk`` at 400 ns
=============  ==============  ===========  ====================  ===================
``rst_n``      none            4 cycles     28.6 ns               1.6 us
``reg_rst_n``  4 cycles        3 cycles     160 ns                1.2 us
=============  ==============  ===========  ====================  ===================

``rst_n`` clears no ``reg_clk`` flop, so it needs no length in ``reg_clk``
cycles. After ``rst_n`` the map clear holds every access off for 256
``clk`` cycles, and the ``reg_clk`` side sees the engaged level high again
long before an access can start. ``reg_rst_n`` must outlast three ``clk``
cycles so that an abandoned request that the ``clk`` side has already
sampled raises the engaged level before the ``reg_clk`` side leaves reset.
Both resets are asserted asynchronously, so the minimum also covers the
reset pulse width of the flip-flops and both synchronizer stages. In
``test_mode`` the resets reach the flip-flops straight from the pins.

9 Downlink bus
==============

``dl_out`` at cycle ``n + 2`` equals ``dl_in`` at cycle ``n``. The two
register stages have no reset and no clock gate, so the bus passes in
every cycle, also while ``rst_n`` is low.

10 Collisions and order
=======================

Every case in which two requests meet on one resource is listed with its
outcome in the following table.

===============================================  ============================================================
Case                                             Outcome
===============================================  ============================================================
hop strobe near a map boundary                   the boundary rule of 5.3 decides, to the cycle
two strobes before one boundary                  one hop
``NEXT_MAP`` written near a boundary             the value at cycle ``E_f - H + 2`` is used
map write to the active map                      dropped, ``WRITE_DROP`` set, acknowledged
map write to the map of a pending hop            performed; in use from the boundary
map write while the boundary makes it active     performed if its cycle comes first, else dropped
map read of the active map                       the entry in use for that frame
switch read and register access on one map       the switch reads in the first cycle of each slot, the
                                                 register port in the second, so neither waits
flag set and its W1C clear in one cycle          the flag stays set
lane delivers into a full queue                  the new sample is lost, ``OVERFLOW`` set (armed lanes)
lane empty at its slot                           zero sample, ``UNDERFLOW`` set (armed lanes)
register access during the map clear             performed after the clear
either reset during an access                    section 8.2
===============================================  ============================================================

11 ECO revisions
================

Two later revisions of the block change the output format and use
``CONTROL`` bit 1. Every port, register and rule above holds for them
except as stated here. The revisions are listed in the following table.

=============  ========================================  ====================================  ================
Revision       ``CONTROL`` bit 1                         ``out_I``, ``out_Q`` of a slot        Range
=============  ========================================  ====================================  ================
base           reserved, reads 0                         truncated, section 4.3                -4,096 to 4,095
rounding       reserved, reads 0                         rounded, section 11.1                 -4,095 to 4,095
hop guard      ``HOP_GUARD``, RW, reset 0                rounded, zero in a muted frame        -4,095 to 4,095
=============  ========================================  ====================================  ================

The hop-guard revision holds the rounding change as well.

11.1 Output format with rounding
--------------------------------

In the rounding and hop-guard revisions the output of an enabled slot is::

    out_I = ssat_13( rne( X_I · G / 2^14 ) )
    out_Q = ssat_13( rne( X_Q · G / 2^14 ) )

``rne`` rounds to the nearest integer, and a value exactly halfway between
two integers to the even one (2.5 gives 2, -3.5 gives -4). ``ssat_13``
clamps to -4,095 to 4,095, so the code 0x1000 never appears in either
component. A disabled slot is zero.

11.2 Hop guard
--------------

In the hop-guard revision, ``CONTROL`` holds ``HOP_ENABLE`` in bit 0
(reset 1) and ``HOP_GUARD`` in bit 1 (reset 0), and its other bits read
zero. Both bits are written by every write to ``CONTROL``.

Let frame ``f`` be an output frame to which a hop applies (section 5.3).
If ``HOP_GUARD`` is set at cycle ``E_f - H + 2``, every slot of frame ``f``
is muted. A muted slot has ``out_data`` zero. ``out_valid``, ``out_frame``,
``out_port`` and ``out_slot`` are unchanged, so the stream keeps the timing
of section 5. A frame to which no hop applies is never muted.

The cases in which a request meets the guard are listed with their outcome
in the following table.

===============================================  ============================================================
Case                                             Outcome
===============================================  ============================================================
hop to the map that is already active            a hop, so its frame is muted
strobe while ``HOP_ENABLE`` is clear             no hop, no mute
``CONTROL`` written in mid-frame                 the value at ``E_f - H + 2`` decides frame ``f``; a frame
                                                 in flight is neither muted nor released by the write
hops at consecutive boundaries                   each mutes its own frame, so the muted frames follow on
                                                 without a gap
``rst_n`` during a muted frame                   the output stops (section 5.1); ``HOP_GUARD`` reads 0
                                                 after it, and no frame is muted unless it is set again
``reg_rst_n`` alone during a muted frame         the frame stays muted and ``HOP_GUARD`` keeps its value
both resets during a muted frame                 as ``rst_n`` alone
===============================================  ============================================================

12 Derivative at 8 taps
=======================

The derivative ``hymettus_cbf_t8`` has the ports, clocks, resets and
register map of the base, with the hop guard of section 11.2 and the base's
truncated output format of section 4.3. It differs from the base as listed
in the following table. Every other port, register and rule above holds
for it.

=========================  ===============================  ==========================================
Item                       Base                             ``hymettus_cbf_t8``
=========================  ===============================  ==========================================
top module                 ``hymettus_cbf``                 ``hymettus_cbf_t8``
taps per branch            6                                8
``CONTROL`` bit 1          reserved, reads 0                ``HOP_GUARD``, RW, reset 0 (section 11.2)
``out_I``, ``out_Q``       truncated, -4,096 to 4,095       truncated, -4,096 to 4,095, zero in a
                                                            muted frame
``LATENCY``                1057                             1058
=========================  ===============================  ==========================================

The filter's impulse response is the prototype at 8 taps, so the output
samples differ from the base's for the same input. The extra cycle of
latency is the operand stage between the tap banks and the multipliers.
With ``HOP_GUARD`` clear, which it is after ``rst_n``, the block behaves as
the base at 8 taps.
