.. ===========================================================================
.. 10_corner_extraction.rst : flow timing per corner, last repair stage
.. ===========================================================================

==================================================
Run 10: extraction per corner and the repair stage
==================================================

Run 10 is a set of trials on copies of run 07's databases. It decided the
flow's extraction per corner and the repair stage after finish.

Flow against sign-off
=====================

Run 07's own final report read setup +0.482 ns at slow, and sign-off read
+0.245 ns. Sign-off extracts with the same rules file, and its note gives
the difference:

.. code-block:: text

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Below their headers, run 07's ``6_final.spef`` and sign-off's slow SPEF
were equal byte for byte, and the two differed only in ``*C_UNIT``. The
flow had read nominal capacitance at both corners. ``flow/routed.tcl`` now
extracts once, writes a copy per corner with the capacitance unit scaled
by ``CAP_SCALE_SLOW`` (1.12) and ``CAP_SCALE_FAST`` (0.88), and reads each
copy with ``read_spef -corner``. The route, finish and repair stages use
it, so each repair works on the parasitics that sign-off reads.

=====================================  =========  =========  =========
Run 07 final database                  setup      hold       hold
                                       slow ns    slow ns    fast ns
=====================================  =========  =========  =========
flow, nominal capacitance              +0.482     +0.093     +0.032
flow, capacitance per corner           +0.245     +0.096     +0.020
sign-off                               +0.245     +0.096     +0.020
=====================================  =========  =========  =========

Electrical misses
=================

The slew pin ``_43814_/A2`` is driven by ``_43812_``, an
``sg13g2_a22oi_1`` of the tap bank operand multiplexer. Global placement
already left it 190 um from its one load, in the multiplexer row where
three of its four inputs are. Placement's estimate of that net was 47 fF
and 0.682 ns of slew; extraction read 212 fF at nominal, 150 fF of it
coupling to two parallel neighbours, and 3.070 ns at 1.12. Five of the six
drivers above 70% of the limit after extraction were in that row, each at
3 to 4.5 times its estimate. The finish stage's ``repair_design`` found the
violation from the SPEF, but chose its buffers from its own wire model
(``EST-0027``), which showed none, and an a22oi has no larger size:

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 38 nets.
   _43814_/A2  2.507  3.070  -0.562 (VIOLATED)

The capacitance pin ``fanout8965/X`` was made by that same repair. At
route, ``sample_data[21]`` had 9 loads, 4 of them antenna diodes, which
the repair counts as fanout and sign-off does not. The repair split the
net with an ``sg13g2_buf_1`` on a new net of about 400 by 1,000 um that it
had no parasitics for, and nothing read it again after routing (291 fF
nominal, 324.1 fF at 1.12).

After ``repair_design``, the finish and repair stages now read the
violators that remain on the extraction and put an ``sg13g2_buf_4``
(``DRIVE_BUFFER``) at each driver still over a limit, SRAM outputs
included. The count of parsed violators must equal the tool's count, or
the stage stops. The new repair stage (``flow/repair.tcl``) runs in a
session of its own on the finish stage's corner extraction, locks every
unchanged cell around legalization, destroys the wires of the nets whose
pins changed, routes them incrementally with antenna rounds, and writes
the final views. Placement was not changed, because its estimate read the
net at a quarter of the limit and only a blanket wire length bound would
catch it.

================================================  ===========  ===========  ===========  ===========
Trial on run 07                                   setup slow   hold slow    hold fast    slew / cap
================================================  ===========  ===========  ===========  ===========
run 07 as built (sign-off)                        +0.245       +0.096       +0.020       2 / 1
repair stage on run 07's final database           +0.245       +0.094       +0.019       0 / 0
new finish and repair stages on run 07's routing  +0.255       +0.097       +0.037       0 / 0
================================================  ===========  ===========  ===========  ===========

The last row is sign-off's ``electrical``, ``timing``, ``routing``,
``antenna``, ``placement``, ``drc`` and ``lvs`` on that trial: all passed
but for the two pending rows, which matched nothing any more. The repair
stage took 532 s and 600 s at 4 threads, and the new finish stage 1,720 s.
The route stage with its new extraction was not run in these trials.
