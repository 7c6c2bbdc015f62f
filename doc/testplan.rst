.. ===========================================================================
.. testplan.rst : runs of the top-level testbench
.. ===========================================================================

=========
Testbench
=========

The top-level testbench ``tb/hymettus_cbf_tb.sv`` drives ``hymettus_cbf``
through its ports only and checks every routed output slot against an
expected value. The expected value is the switch stage of interface
section 4.3 applied to the channelized frames ``X[f][p][c]`` of the
reference model. ``tests/make_cases.py`` writes those frames, together with
the input samples and the routing maps, into ``tests/cases/`` for the
``TAPS`` value of ``rtl/hymettus_cbf.sv``. The bench keeps its own record
of the map contents, ``NEXT_MAP``, ``CONTROL`` and the hop strobes. From
that record it derives the map of each output frame with the boundary rule
of section 5.3. Before a run starts, the bench checks its own switch stage
against the model's routed output of one map.

Each run measures ``LATENCY`` on frame 0 after every ``rst_n`` and prints
``FIGURE latency_cycles``. Every later frame must keep
``E_f = E_0 + 512 f``, and a second measurement in the same run must give
the same value. The limit is 1,200 cycles. Two checks run in every run:
``dl_out`` against ``dl_in`` of two cycles earlier, and the register
handshake rules of section 8. Under the handshake rules, ``reg_ack`` never
rises without a request and is never high while ``reg_rst_n`` is low. It
rises during ``rst_n`` only within three ``reg_clk`` cycles of its fall, and
``reg_rdata`` holds while ``reg_ack`` is high. ``out_valid``, ``out_frame``
and ``reg_ack`` are never unknown once reset has acted. That check only has
force in a four-state simulator.

``D`` is not visible at the ports. The lanes run measures the latest cycle
of its round in which a lane 0 sample still makes that round, and prints it
as ``FIGURE lane0_deadline_cycles``. ``D`` is that figure plus the depth of
the input registers.

The runs are listed in the following table. Each run is one plusargs entry,
and the sign-off bench check appends ``+period_ns``. The bench takes the
first ``+period_ns`` it finds, so a run that sets its own period keeps it.
The watchdog and the acknowledge time-out scale with a ``clk`` period above
7.1428 ns.

==============================================  ==========================================================  ==================
Run                                             What it checks                                              Interface section
==============================================  ==========================================================  ==================
``+test=workload +seed=1``                      14 frames of full-scale random traffic on all lanes at      3.1, 4, 5.1, 5.2
                                                fixed phases under a full map with varied gains and
                                                disabled slots. Prints ``FIGURE cycles_per_output`` and
                                                the power window ``workload_from_ns`` to
                                                ``workload_to_ns``
``+test=impulse +seed=1``                       impulse on one port over ``TAPS`` + 2 frames, then tones    4.1, 4.2, 4.3
                                                at the centre of every subchannel of every port, under an
                                                identity map
``+test=saturation +seed=1``                    clipped full-scale complex square wave at the centre of     4.2, 4.3
                                                subchannel 1, and full-scale sequences that drive the
                                                filter output to the coefficient sum, into the rotation
                                                and output saturation
``+test=page_window +seed=1``                   maps with slot 0 from {7,31} and slot 255 from {0,0},       4.3, 5.3
                                                alternated by hops in a steady stream
``+test=hops +seed=1``,                         a strobe in each cycle from ``E_f - 14`` to ``E_f - 6``,    5.3, 6.2, 6.3, 10
``+test=hops +seed=2``                          with every slot of the frames around each boundary
                                                checked; two strobes before one boundary; strobe with
                                                ``HOP_ENABLE`` clear; ``NEXT_MAP`` read at the boundary;
                                                writes to the active map (dropped, ``WRITE_DROP``, W1C),
                                                to idle maps and to the map of a pending hop; a write that
                                                meets the boundary; reads of the active map
``+test=lanes +seed=1``                         four sets of fixed lane phases with equal latency; skipped  3.1, 3.2, 6.2
                                                samples and lanes armed late; overflow into a full queue;
                                                W1C of the flags; no flag after ``rst_n``; on every lane,
                                                a sample delivered in the slot cycle with two queued
                                                (kept, no flag) and an extra sample into the full queue
                                                two cycles before the slot (lost, only that lane's
                                                ``OVERFLOW`` bit set), with every routed slot checked;
                                                lane 0 deadline
``+test=resets +seed=1``                        two passes of a random start, then ``rst_n`` alone for 4    5.3, 6.3, 8.2, 8.3
                                                cycles in mid-traffic with a write held through it; map
                                                clear (every tested entry reads zero, an access in the
                                                clear is done after it); an access in the first cycle
                                                after each reset; ``hop_strobe`` held high through
                                                ``rst_n`` and the first two cycles after it rises,
                                                released once before and once after a ``clk`` edge
                                                (``HOP_PENDING`` and ``ACTIVE_MAP`` read 0, frames stay on
                                                map 0 with ``NEXT_MAP`` set to 2, a later strobe hops);
                                                both resets together; latency after every ``rst_n``
``+test=reg_resets +seed=1``                    ``reg_rst_n`` alone in each ``reg_clk`` cycle of a          8.2, 8.3
                                                transfer while traffic is checked; ``rst_n`` alone in each
                                                ``clk`` cycle and in each ``reg_clk`` cycle of a transfer;
                                                both resets in each ``reg_clk`` cycle; the host keeps
                                                ``reg_req`` high, every read must return its own register,
                                                and the final value of a write must be the new one, or the
                                                reset value if the acknowledge came within three cycles of
                                                ``rst_n``
``+test=reg_ratios +seed=3``                    the same, each time from power-on, with ``clk`` at 60, 97,   8.1, 8.2, 8.3
                                                250 and 400 ns and at one period drawn from the seed
                                                between 7.1428 and 400 ns, evenly in the logarithm of the
                                                ratio. Each ``reg_rst_n`` lasts the minimum of section 8.3
                                                in both clocks. At 400 ns a read takes about 51
                                                ``reg_clk`` cycles, and each reset alone comes in every
                                                one of them
``+test=downlink +seed=1``                      ``dl_out`` two cycles after ``dl_in``, through a long       9
                                                ``rst_n`` and four short ones
``+test=registers +seed=1``                     ``ID``, reset values, reserved bits, ``NEXT_MAP`` width,    6.1, 6.2, 6.3
                                                map entry bits 31:21, unlisted and aliased addresses, map
                                                0 writable once idle
==============================================  ==========================================================  ==================

A run that changes a lane phase or the reset timing draws it from
``+seed``. The bench holds its own random generator, so the expected data
never depend on the simulator's seed. The port trace
``+trace_from=N +trace_to=M`` prints the ports of each ``clk`` and
``reg_clk`` cycle from cycle N to M, for diagnosis.

ECO revisions
=============

The bench of each ECO revision is the bench above with the revision's
patch applied (specification, section 10.4), and ``make eco-bench`` runs
it with the bench and coverage checks of sign-off. Both revisions check
every routed slot against the rounded switch stage of interface section
11.1. Before each run the bench checks that stage against the model's
rounded output of the workload map and of the rounding map below. The
hop-guard revision runs ``+test=hop_guard +seed=2`` in place of
``+test=hops +seed=2`` and keeps the other eleven runs.

The directed cases of the rounding revision are added to the saturation
run. After the saturation case a reset follows, and the saturation case
runs again under a dense map that ``tests/make_cases.py`` builds so that
every class in the following table occurs. The bench counts each class
from the products of the slots it checks and fails when one is missing.

======================================================  ==============================================
Class                                                   Product ``P`` of one component, gain ``G``
======================================================  ==============================================
tie to even, positive and negative                      ``P mod 2^14 = 2^13`` with ``floor(P / 2^14)``
                                                        even, ``P > 0`` and ``P < 0``
tie from odd, positive and negative                     the same with ``floor(P / 2^14)`` odd
just above a tie, positive and negative                 ``P mod 2^14 = 2^13 + 1``
just below a tie, positive and negative                 ``P mod 2^14 = 2^13 - 1``
rounding carries into the clamp                         ``floor(P / 2^14) = 4095`` and rounds up
rounds to -4,096, sent as -4,095                        the negative code that is never sent
positive and negative clamp                             rounded value above 4,096 or below -4,096
unity gain on high samples, both signs                  ``G = 0x800``, ``|X| >= 16,384``
maximum gain on high samples, both signs                ``G = 0xFFF``, ``|X| >= 16,384``
======================================================  ==============================================

The channelizer cannot deliver a source sample of exactly 32,767 or
-32,768 from the case inputs (the saturation case peaks at 32,464), so the
model's own test covers those two values under unity and maximum gain.

The directed cases of the hop-guard revision are listed in the following
table. The bench takes the mute of each frame from its record of hops and
``CONTROL`` writes, expects zero in every slot of a muted frame, and
requires the case's frames to be muted or not as the table says.

======================================================  ==============================================
Case                                                    Expected
======================================================  ==============================================
the hop test of ``+test=hops``, with ``HOP_GUARD`` set  each hop mutes the frame it applies to, for
                                                        strobes from ``E_f - 14`` to ``E_f - 6``
``CONTROL`` read-back                                   0x2, 0x1 and 0x3 after writes of 0xFFFF_FFFE,
                                                        0xFFFF_FFFD and 0xFFFF_FFFF (registers run);
                                                        0x1 after each ``rst_n``
hop before the traffic starts                           frame 0 muted (registers and hop-guard runs)
one hop                                                 its frame muted, the frames beside it not
hops at three consecutive boundaries, two of them to    three muted frames in a row; strobes at
the active map                                          ``E - 10`` and ``E - 9`` inside the first
``HOP_GUARD`` set in mid-frame                          the frame of the hop before it is not muted
``HOP_GUARD`` cleared in a muted frame                  the frame stays muted; the next hop mutes
                                                        nothing
strobe with ``HOP_ENABLE`` clear and ``HOP_GUARD`` set  no hop, no mute
``reg_rst_n`` in a muted frame                          frame stays muted, ``CONTROL`` reads 0x3
``rst_n`` in a muted frame                              ``CONTROL`` reads 0x1, frames after it unmuted
both resets in a muted frame                            reset state; with ``HOP_GUARD`` set again
                                                        before the traffic, frame 0 is muted
======================================================  ==============================================

At least 1,024 of the muted slots checked must hold an enabled entry whose
unmuted output is not zero, so that a mute that fails shows in the data.

Derivative at 8 taps
====================

The derivative ``hymettus_cbf_t8`` runs the hop-guard revision's twelve
runs on its own patched copy (specification, section 12.1), with the cases
that the copy's ``tests/make_cases.py`` writes at 8 taps: the impulse case
of 21 frames and the saturation case of 26, against the prototype at 8
taps. Its bench checks truncation, since the derivative has no rounding,
and the hop-guard cases of the table above. The latency measured in every
run is 1,058 cycles. Sign-off's bench, coverage and mutant checks run on
the copy through ``signoff/hymettus_cbf_t8.toml``, in every landing's
checks and in the release build. The kept-bit, four-state reset and scan
flush checks run on the derivative's netlists with the benches of its copy.
