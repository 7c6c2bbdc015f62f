.. ===========================================================================
.. design_review.rst : review result of the implementation plan
.. ===========================================================================

=====================================
Hymettus-CBF design review
=====================================

1 Method
========

The implementation plan and the requirements, and nothing else, were given
to readers who had no part in the plan. Each finding below was worked
through the plan as a concrete case, and the plan was fixed before design
work began.

A finding is serious when it gives a wrong output, a hang or a layout that
cannot close, moderate when it breaks a timing figure or a stated
constant, and minor when it gives a false flag. Bench runs are named by
their test plusarg (``test=NAME``) and are run with several seeds.

The register port fix of finding 15 was reviewed the same way after the
RTL freeze. A reader given only the interface document and the
specification worked its reset cases through, edge by edge, with ``clk``
at 7.1428, 97 and 400 ns. Findings 17 to 20 came from that review. Each
was a case that the documents left open, and each was settled by reading
the RTL and stating its behaviour in the interface document.

The two ECO plans (specification, section 10) were reviewed the same way,
by a reader given only the requirements and the specification. It worked
ties, clamps and full-scale samples bit by bit, the mute against the hop
timing and the resets, and the cell, move, clock leaf and scan rules.
Findings 21 to 32 came from that review. The rounding arithmetic held in
every case, among them every product within +-200,000 and 200,000 random
28-bit products against exact round-half-even. Most findings were rules
that the scripts or the patched RTL already kept but the specification
did not state, and the table says which.

The plan of the derivative at 8 taps (specification, section 12) was
reviewed the same way, by readers given the requirements and the plan
with its derivative section. Findings 33 to 37 came from that review.

The power plan of release 1.2 (specification, section 12.7) was reviewed
by a reader of the requirements, the plan and the design as released in
1.1. Findings 38 to 42 came from that review.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 3 33 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Stale tap 0. A single-port macro does not return the word it
       writes, so the capture register of the bank being written holds
       that bank's previous read (port 7, branch 31 of an older frame).
       Every output of the frame used it as tap 0.
     - serious
     - The written bank's read data is not used. Tap 0 is the new sample,
       taken from the sequencer's output register.
     - ``test=impulse``, an impulse on one port checked against the model
       sample by sample.
   * - 2
     - Bank-to-tap map a reflection. With an up-counting write pointer
       (``w = f mod TAPS``) bank ``b`` holds tap ``(w - b) mod TAPS``. At
       ``w`` = 1 bank 1 needs h0 and bank 0 needs h1, which no rotation
       gives for any ``TAPS`` from 6 to 10.
     - serious
     - The write pointer counts down, ``w = (-f) mod TAPS``, so bank ``b``
       holds tap ``(b - w) mod TAPS`` and the coefficient rotator by ``w``
       is exact (specification, section 4.2).
     - ``test=impulse`` over at least ``TAPS`` + 1 frames, so that every
       bank is written, and ``test=workload``, both against the model.
   * - 3
     - Page read window. The frame after next writes the same page from
       ``W + 1024``. A map with slot 0 from ``{7, 31}`` needs its first read
       at ``W + 511`` or later, and one with slot 255 from ``{0, 0}`` needs
       its last read at ``W + 1023`` or earlier, so the first read must
       fall in ``W + 511`` to ``W + 513``. Map read, capture, page swap and
       page read put it at ``W + 518`` or later.
     - serious
     - Map read of slot ``s`` at ``W + 511 + 2s`` and page read at
       ``W + 513 + 2s``, addressed from the map capture register with only
       the page's address select between them. The read-page select is
       pipelined with the address.
     - ``test=window``, both maps in a steady stream against the model.
   * - 4
     - Late hop. The map reads of slots 0 to 2 fall before ``out_frame``.
       With the map boundary at ``out_frame`` they used the old map, and
       the first frame after a hop mixed two hop states.
     - moderate
     - The map boundary is the map read of slot 0. The map change,
       ``out_frame``, the write-drop test and the hop-guard point are
       derived from that one register.
     - ``test=hops``, every slot of the frames before and after each hop
       against the model, with a strobe in each cycle around the boundary.
   * - 5
     - Latency not fixed from the port. Lane 0 was served in round cycle 0,
       and the round's phase followed the reset release. A lane 0 sample
       valid in round cycle 14 waited 2 cycles and one valid in cycle 0
       waited 16.
     - moderate
     - The first round starts ``D`` cycles after the first ``ddc_valid[0]``
       after reset. The lanes must keep fixed phases, and an underflow or
       overflow does not move the schedule (interface, section 3).
     - ``test=lanes`` with different lane phases and reset release times,
       and ``test=workload``. ``FIGURE latency_cycles`` must be the same in
       every run (latency spread goal 0).
   * - 6
     - Register-port handshake after one reset. With toggle crossings,
       ``rst_n`` alone cleared the acknowledge toggle after a write's
       request toggle had flipped. The ``reg_clk`` side saw equal toggles
       and raised ``reg_ack`` during the reset, and the write was never
       performed. Idle, the same reset made the ``clk`` side repeat the
       last access.
     - serious
     - The toggles are replaced by request and acknowledge levels, each
       crossing on a two-stage synchronizer. ``reg_ack`` never rises while
       either domain is in reset (interface, section 8.2).
     - ``test=resets``, each reset alone in every cycle of a transfer, both
       together, and an access in the first cycle after each reset ends.
   * - 7
     - Overflow on clipped input. A clipped full-scale complex square wave
       at the centre of subchannel 1 has a fundamental 1.27 times a tone's
       and reaches about 41,800 in a 16-bit path scaled for a tone
       (limit 32,767). An adversarial full-scale sequence reaches about
       58,000.
     - serious
     - The filter output and every FFT rotation saturate. The coefficient
       sums and the halving in every butterfly are set for the worst case
       (interface, sections 4.1 and 4.2).
     - ``test=saturation``, both sequences against the model, which
       saturates the same way.
   * - 8
     - Flags after reset. Lanes that deliver at round cycle 5 had no sample
       at the slots of lanes 0 to 2 (round cycles 0, 2 and 4) after every
       reset, so clean inputs set sticky underflow flags.
     - minor
     - Each lane's flags are armed by its first sample after reset. A slot
       before that takes zero and sets no flag.
     - ``test=lanes`` and ``test=resets``, ``STATUS`` read after each reset
       with clean inputs, no flag expected.
   * - 9
     - Switch column too narrow. The column was 420 um wide for 416.64 um
       macros, which left 3.4 um for a 20 um halo. Its logic (about
       52,700 um2) needed 114% density in the rows left, against the 55%
       kept for the late changes. The tap block needed 853 um, not 845 um.
     - serious
     - Macros flush with the east edge, a switch strip at x 1,740 to
       1,823 um, the tap block widened to 853 um, and FFT cells allowed
       under the crossing bus (specification, section 5).
     - Placement density map of the switch strip, and the floorplan check.
   * - 10
     - SRAM input hold. At realistic slews ``A_ADDR`` and ``A_DIN`` need
       about 1.1 ns of hold at the slow corner and 0.45 ns at the fast
       corner. A short path with a 0.5 ns early macro clock missed hold by
       about 0.38 ns (slow) and 0.13 ns (fast).
     - moderate
     - The early offset is set from the read and hold slacks within 0.5 to
       1.0 ns. Delay cells are budgeted for the remaining short inputs (up
       to about 500), with room beside the capture registers.
     - Hold at the slow and fast corners after the clock tree, in the run
       record.
   * - 11
     - ``TAPS`` other than 8. ``TAPS`` = 10 gives 16 macros, a core about
       8% larger, a bank row without a partner, and macro names that no
       longer hold.
     - moderate
     - The macro count is ``TAPS`` + 6, the banks are ``tap_bank_0`` to
       ``tap_bank_<TAPS-1>``, an odd row gets a channel of its own facing
       the MAC, and the outline is computed once ``TAPS`` is chosen.
     - First synthesis run record, with the cell count for each ``TAPS``
       tried, and the floorplan check at the chosen ``TAPS``.
   * - 12
     - Register port deadlock when ``reg_req`` is high as a reset ends. A
       four-phase host that sees no acknowledge keeps ``reg_req`` high
       through a reset. A port that waits for ``reg_req`` low after reset
       then waits forever, and so does the host.
     - serious
     - Level handshake, each domain's side reset only by its own reset.
       After a ``clk`` reset a pending request is performed once the map
       clear ends, a write possibly twice. After ``reg_rst_n`` a high
       ``reg_req`` is taken as new once the ``clk`` side's acknowledge is
       low (interface, section 8.2).
     - ``test=resets``, with ``reg_req`` held high through each reset, alone
       and together.
   * - 13
     - Synthesis removes the low product bits. The base format stage
       truncates, so the product bits below bit 14 drive nothing and are
       removed. The rounding ECO needs the guard and sticky bits of I and
       Q, and rebuilding them on the routed database would exceed an ECO's
       250 cells.
     - serious
     - The guard bit and the sticky bit of I and Q are registered in the
       product stage with a keep attribute, and their presence in the
       netlist is checked before freeze (specification, section 10).
     - Netlist check after synthesis.
   * - 14
     - Cross-domain reset of the handshake. ``reg_rst_n`` also cleared the
       ``clk``-domain handshake flags, asynchronously to ``clk``. A reset
       that came while the ``clk`` side performed a register or map write
       could corrupt the live register or map entry.
     - serious
     - No reset of one domain touches the other domain's flops. The
       crossing is by request and acknowledge levels through two-stage
       synchronizers, and an access begun in ``clk`` completes, so an entry
       holds either its old or its new value.
     - ``test=resets`` (``reg_rst_n`` in every cycle of a transfer), and the
       clock-domain crossing check of sign-off.
   * - 15
     - Stale acknowledge at some clock ratios. With ``clk`` at a period of
       60, 97 or 250 ns against the 40 ns ``reg_clk``, a request taken just
       before ``reg_rst_n`` is seen by the ``clk`` side as a short pulse
       and performed, and its acknowledge answers the host's next request,
       which is then not performed. Found by the testbench at those
       periods; the functional ratio and a 400 ns ``clk`` pass.
     - moderate
     - Fixed in the RTL after freeze. The ``clk`` side returns an engaged
       level (request seen, access running or acknowledge held) on its own
       synchronizer, and no request is taken until it is seen low.
       ``reg_rst_n`` lasts at least 3 ``clk`` cycles as well as 4
       ``reg_clk`` cycles, so the engaged level of an abandoned access is
       high before the reset ends (interface, sections 8.2 and 8.3).
     - Closed. ``test=reg_ratios`` (``clk`` at 60, 97, 250 and 400 ns and one
       period drawn per seed) passes, and failed on the old RTL; seeds 4 to
       27 of the same run pass on the fixed RTL and all failed on the old
       one (``runs/08_register_port.rst``).
   * - 16
     - Acknowledge after ``rst_n``. The ``reg_clk`` side learns of ``rst_n``
       only through the acknowledge level, so an access performed just
       before ``rst_n`` falls can still be acknowledged up to three
       ``reg_clk`` cycles later, and the reset then undoes it.
     - minor
     - Stated in the interface document (section 8.2). A host that must
       know the outcome reads the entry back after a ``clk`` reset.
     - ``test=reg_resets``, which accepts the reset value only for an
       acknowledge within three cycles of ``rst_n``.
   * - 17
     - Request taken before the engaged level is seen. Read from the
       documents alone, the first ``reg_clk`` edge after ``reg_rst_n`` sees
       the reset value 0 of the engaged synchronizer. With ``clk`` at
       400 ns and the reset falling while an access runs, a new request is
       then taken and answered by the abandoned access, and is never
       performed.
     - serious (documents)
     - The RTL takes no request in the first two ``reg_clk`` cycles after
       its reset is released, while both synchronizers fill. The interface
       now states this, the edge at which the engaged level rises, and the
       margin left by the 3-cycle ``clk`` minimum (section 8.2).
     - ``test=reg_ratios``, ``reg_rst_n`` in each ``reg_clk`` cycle of a
       transfer at 60, 97, 250 and 400 ns.
   * - 18
     - Fields of an abandoned access. If ``reg_rst_n`` cleared the field
       registers, a ``clk`` capture just after the reset could mix old and
       cleared bits, and a write of 3 to ``NEXT_MAP`` could land as 1 or 2.
     - moderate (documents)
     - The field registers have no reset and load only when a request is
       taken, so the capture always sees one request's fields. Stated in
       the interface (section 8.2).
     - ``test=reg_resets`` and ``test=reg_ratios``, which read back every
       write held through a reset.
   * - 19
     - Request seen during the map clear. After a ``rst_n`` of 4 ``clk``
       cycles at 7.1428 ns, the ``clk`` side sees the level of a request
       already acknowledged before the reset. If it stored that request,
       the write would be performed after the clear, against the promise
       that the reset undoes it.
     - moderate (documents)
     - No request is stored during the clear. An access is performed only
       if its level is still high when the clear ends. Stated in the
       interface (section 8.2).
     - ``test=reg_resets``, ``rst_n`` in each ``reg_clk`` cycle of a
       transfer, which accepts the reset value only for an acknowledge
       within three cycles of ``rst_n``.
   * - 20
     - Read data after ``rst_n``. A read acknowledged up to three
       ``reg_clk`` cycles after ``rst_n`` could return zero if ``rst_n``
       cleared the read data register.
     - minor (documents)
     - The read data register has no reset, so the read returns what its
       access read. Stated in the interface (section 8.2).
     - ``test=reg_resets``, ``ID`` read across ``rst_n`` in each
       ``reg_clk`` cycle, which must return the ``ID`` value.

   * - 21
     - New ``clk`` flops into the ``reg_clk`` chain. "The shortest scan
       chain" is always chain 15, which holds only ``reg_clk`` flops, so
       all three hop-guard flops would join it and the chain would cross a
       clock domain.
     - serious (documents)
     - ``flow/eco.tcl`` takes only chains whose flops trace to the same
       clock port, and a different chain for each new flop. Stated in
       section 10.4.
     - Scan flush of the revision's netlist (``make scan-shift``), and
       sign-off's crossings on the revision.
   * - 22
     - New flop on a gated or foreign clock leaf. "The nearest leaf with
       five sinks or fewer" checks neither the clock nor a clock gate, so
       ``mute_frame`` could land behind the sample-enable gate and never
       load.
     - serious (documents)
     - The leaf must trace to the same root as the flop's clock in the new
       netlist (the port, or the same clock gate), which
       ``flow/eco.tcl`` checks before it connects. Stated in section 10.4.
     - Sign-off's equivalence on the revision (clocks by source and edge)
       and its ``frozen`` clock tree table.
   * - 23
     - Mute one slot late. Read from the text, ``mute_frame`` loads at the
       edge that captures slot 0, so slot 0 of the hop's frame would pass
       and slot 0 of the next frame would be muted.
     - serious (documents)
     - The mute acts at the entry select register, one stage after the map
       read, so ``mute_frame`` is loaded before slot 0 reaches it. Stated
       in section 10.3.
     - ``test=hop_guard`` on the patched bench, which checks every slot of
       every frame against the model, slot 0 of each muted frame and of
       the frame after it included.
   * - 24
     - Deciding cycle. ``E_f`` and ``H`` are defined only in the interface
       document, and a ``HOP_GUARD`` sampled at another edge than
       ``NEXT_MAP`` could mute a frame without a hop or miss one.
     - moderate (documents)
     - ``hop_taken`` samples ``boundary & hop_pending & HOP_GUARD`` at the
       edge at which the active map takes ``NEXT_MAP``, from the same
       pending flag. Stated in section 10.3 with the reference.
     - ``test=hop_guard``, whose expected output takes ``HOP_GUARD`` at
       ``E_f - H + 2`` in every frame. A write of ``HOP_GUARD`` exactly at
       that cycle is not among its directed cases.
   * - 25
     - Reset and scan enable of new flops. Copied by net name, they could
       add loads to buffer trees already at the fanout limit of 8.
     - moderate
     - The scan enable joins the nearest net of the domain's enable tree
       with fewer than 8 loads. The reset joins the synthesized reset net,
       and the repair round buffers it to the limits. Stated in section
       10.4.
     - Sign-off's ``electrical`` (fanout, slew, capacitance) and
       ``slack`` (recovery and removal) on each revision.
   * - 26
     - Registers missed by the random simulation. ``access_rdata[1]``
       differs only on a read of ``CONTROL``, which 32,768 random
       patterns hit with a chance of about 22%.
     - moderate
     - ``flow/eco.mk`` lists every register that section 10 names, and
       registers that only the new netlist holds are added by name.
     - Sign-off's equivalence of each revision with its patched RTL.
   * - 27
     - Format stage budget. A ripple increment and a clamp in series may
       need more than the 2.5 ns set aside.
     - moderate
     - The budget is measured, not derived. The base keeps 4.998 ns at
       slow (run 09), and the revision's timing is sign-off's.
     - ``make check-format`` on the base, and sign-off's ``slack`` on the
       rounding revision.
   * - 28
     - Spare gates swept. "Gates left without load" also matches the
       spares and their ties.
     - minor
     - The sweep skips dont_touch cells, which every spare is, and a new
       gate of a spare's kind takes a free spare within 60 um.
     - ``make check-targets`` counts the spares of the base; the ECO
       stage prints the spares used.
   * - 29
     - Cells-moved limit on a stale count. The 452 of section 10.1 is 1%
       of run 07's placed cells, and fill cells could count as added.
     - minor
     - The limit is 1% of the base's placed cells without fill. Sign-off
       counts added and moved cells against its start database, fill
       aside.
     - The goals ``cells_added`` and ``cells_moved`` of each revision's
       sign-off.
   * - 30
     - Three flops in one chain. Picking the shortest chain once would
       lengthen one chain by three.
     - minor
     - The shortest chain is chosen again for each flop, a different one
       each (finding 21).
     - Scan flush of the revision's netlist, which reads the chain
       lengths from that netlist.
   * - 31
     - Equivalence not named. Section 10.4 did not say which check proves
       a revision, against which RTL, or with which pins held.
     - minor
     - Each revision's sign-off configuration proves its final netlist
       against the synthesized patched RTL (``equiv``) and the patched
       RTL (``rtl``), with ``scan_en`` and ``test_mode`` held at 0.
       Stated in section 10.4.
     - Sign-off's ``equiv`` and ``rtl`` on each revision.
   * - 32
     - Gain encoding not stated. Unity and maximum gain could only be
       inferred from the table of section 10.2.
     - minor
     - Stated in section 10.2: unsigned 1.11, unity 0x800, maximum 0xFFF.
     - ``test=saturation`` on the rounding revision, unity and maximum
       gain on samples of magnitude 16,384 or more.
   * - 33
     - Tap channels of the derivative. At ``TAPS`` = 8 both bank stacks
       are face-to-face pairs, each about 318 um tall, so the MAC band
       shrinks from about 1,000 um to 922 um while the multipliers grow by
       a third. The base's only tap-block overflow at half capacity lay in
       channel A, whose read data leaves around the row ends, and its worst
       routed endpoints were the capture-to-operand paths. The derivative
       has two such channels, and the edge rows no longer fit.
     - serious
     - A 120 um gap between the bank columns drains both channels into
       the MAC band, and a register stage between capture and operand
       registers is built in from the start (one cycle of the 143-cycle
       margin). The floorplan is judged at global route before detailed
       routing (specification, sections 12.4 and 12.5).
     - ``make t8-judge-floorplan`` against the base's figures: tap-block
       overflow at half capacity 58 against 376, none at the flow's
       settings, capture-to-operand segments +3.98 and +4.93 ns on global
       routes (``runs/16_derivative_floorplan.rst``); setup +0.275 ns at
       sign-off (run 17).
   * - 34
     - Cell bar of the locked limits. Sign-off's size check allows 1.5
       times the ``cells`` setting. With ``cells`` at twice the estimate, a
       netlist of three times the estimate would pass.
     - moderate
     - ``cells`` is 50,000 for the derivative and 41,000 for the base, so
       the bar is about twice each estimate (75,000 and 61,500).
     - The size item of each level's sign-off: 34,366 and 37,469 cells in
       run 17, both within their bars.
   * - 35
     - One name for two blocks. With the top module kept as
       ``hymettus_cbf``, a release would hold two GDS structures, LEF
       macros and Liberty cells of one name with different outlines and
       pins. A chip library that merges them keeps one without a warning.
     - serious
     - The derivative's top module is ``hymettus_cbf_t8``, with the base's
       ports.
     - The derivative's hand-off views carry that name (run 17), and the
       integration document lists both blocks (section 12).
   * - 36
     - Base sources beside the derivative. A top at ``TAPS`` = 8 committed
       under ``rtl/`` would be read by the base's ``rtl/*.sv`` and give two
       definitions, and the Makefile, the target checks and the outline
       settings would still hold one level only.
     - serious
     - The derivative is a chain of patches applied to a copy of the
       base's sources in its own build folder, with its own design file
       and settings (specification, section 12.1). The base's files keep
       their content.
     - The release build of both levels, in which the base and its ECO
       revisions passed sign-off's record check against release 1.0.1
       (run 17).
   * - 37
     - Rounding without approval. A derivative that carried the rounding
       change would commit a new tape-out to a downlink format that may be
       refused.
     - moderate
     - The derivative keeps truncation and carries only the hop guard,
       whose control bit is clear after reset. Its format stage keeps the
       rounding reserve: 2.5 ns of setup slack at slow, spare gates in the
       switch strip and strip density below 55%.
     - ``make t8-check-format`` and the spare-gate and strip-density items
       of ``make t8-check-targets``: +5.020 ns, 48 spare gates, 54.4%
       (run 17).
   * - 38
     - The locked pending row ``*``. The bench is locked with a pending
       list of the one row ``*``. Had sign-off read ``*`` as a key, a row
       for an unmet power goal of ``hymettus_cbf_t8`` would be refused by
       the lock check, and the derivative could only end in a failure
       while the goal was open.
     - not a fault
     - ``*`` covers every key, so the lock stays as it is. The base and
       the revision with both ECOs keep their pass, so no pending row
       names them.
     - ``signoff lock`` in the project's folder (LOCK PASS, 0 pending rows
       off the locked list) and the lock item of every CI run.
   * - 39
     - Trial power read on another netlist's activity and on placement
       parasitics. Release 1.1's activity misses or misnames a trial
       tree's new clock nets, and an unannotated gated clock is taken at
       full rate. Placement parasitics read the register tree about
       0.5 ns slow and overstate clock wire, which weighs more in a tree
       of small cells.
     - serious
     - ``make power-estimate`` runs the workload on each trial's own
       netlist, requires 95% of the pins annotated and reads power at
       typical on global-route parasitics. It was calibrated on release
       1.1's tree stage and on both routed candidates. The SRAM clock
       offsets were read again on the chosen tree's extraction.
     - The trial table and calibration of ``runs/20_power_recovery.rst``,
       and the SRAM lead item of ``make t8-check-targets`` in run 21.
   * - 40
     - Leaves of eight sinks under a fanout limit of eight. A full leaf
       leaves no pin for the tree stage's port-register alignment, a
       dummy load on it makes nine loads, and the late split, which
       counted every input pin, adds a stage to a few sinks only.
     - serious
     - The tree builder makes leaves of at most six sinks everywhere
       (``CTS_CLUSTER_SIZE``) and adds no dummy loads, and the late split
       counts real sinks only and sizes its buffer to its group's load.
       The tree stage's port-register alignment can still move a register
       onto a full leaf: the record build of run 21 has three leaves of
       seven downlink output registers, against the plan's six at port
       registers. This is open.
     - Sign-off's fanout item and the port-register skew in both modes
       (run 21), and the sinks-per-leaf table of ``make power-split``.
   * - 41
     - A register file for the FFT's delay lines does not fit the outline.
       One write per sample needs a 128:1 to 8:1 read multiplexer per bit,
       about 7,800 multiplexers, which takes the starting utilization to
       about 50% against 46% +-1.
     - serious
     - Each delay line is four interleaved sub-lines, each with its own
       gate (patch 05). It adds 457 cells, and the starting utilization
       stays within 46% +-1.
     - The locked bench, coverage and mutants on the patched copy, and the
       flop rows of ``runs/20_power_recovery.rst`` before and after.
   * - 42
     - Skew aim against the setup margin. A rebuilt tree was expected to
       come nearer the 0.35 ns aim, but balancing the base's tree cost
       0.21 ns of setup, and the derivative's margin at slow is 0.275 ns.
       In the ``scan_enable`` mode every register is a port register.
     - moderate
     - The skew is reported against the aim and not steered towards it.
       The port-register skew is read in both modes on every trial.
     - The clock tables of run 21 at slow in both modes, and the trial
       table of ``runs/20_power_recovery.rst``.
