.. ===========================================================================
.. 08_register_port.rst : register port fix at every clock ratio
.. ===========================================================================

==========================================
Run 08: register port at every clock ratio
==========================================

Run 08 is a bench run, not a layout run. It decided the one RTL change
after the freeze at ``112c468``, whose reason is the failing bench run
``+test=reg_ratios +seed=3`` (design review finding 15).

Failure
=======

The run takes the register port reset cases of ``test=reg_resets``
through ``clk`` periods of 60, 97, 250 and 400 ns and one period drawn
from the seed, each from power-on, with ``reg_rst_n`` held for 4
``reg_clk`` cycles and 3 ``clk`` cycles, whichever is longer. On the
RTL of ``112c468`` it failed with 7 errors. The first lines were:

.. code-block:: text

   BENCH FAIL cycle 25408: write to 1818 held across a reset 6 reg_clk cycles into it left 00000000, expected 00159006
   BENCH FAIL cycle 25440: write to 1c1c held across a reset 7 reg_clk cycles into it left 00000000, expected 001d6f07
   BENCH FAIL cycle 142656: write to 1c1c held across a reset 7 reg_clk cycles into it left 00000000, expected 00165807

The writes were held through ``reg_rst_n`` in the middle of a transfer.
The abandoned access was still performed in ``clk``, and the ``reg_clk``
side, back out of reset, took the host's repeated request as soon as the
acknowledge synchronizer read low. The acknowledge of the abandoned
access then arrived and answered the new request, which was never
performed, so the entry kept its cleared value.

Cause and fix
=============

After ``reg_rst_n`` the ``reg_clk`` side could not tell an idle ``clk``
side from one that had sampled the abandoned request but not yet
acknowledged it. The ``clk`` side now returns an engaged level, high while
it sees the request level high, runs an access or holds its acknowledge.
It crosses on its own two-stage synchronizer, and ``take_request`` also
waits for it to read low. ``reg_rst_n`` must now last 3 ``clk`` cycles as
well as 4 ``reg_clk`` cycles, so that an abandoned request already sampled
in ``clk`` has raised the engaged level before the reset ends. The
interface states both minimum lengths (section 8.3), and the ratio
restriction of section 8.1 is gone. The change adds three flops
(``engaged`` and its synchronizer) and one gate input.

Results
=======

Each row is ``+test=reg_ratios`` on Verilator 5.046, built the way the
sign-off bench builds it. Seeds 4 to 27 drew periods from 8.67 to
393.47 ns.

=====================  ================  ================
Run                    RTL ``112c468``   fixed RTL
=====================  ================  ================
seed 3                 7 errors          BENCH PASS
seeds 4 to 27          24 of 24 failed   24 of 24 passed
=====================  ================  ================

The twelve runs of ``design.json`` all pass on the fixed RTL, in 8.7 s
together (``reg_ratios`` takes 6.0 s). The sign-off bench, coverage and
mutants on the fixed RTL are those of the landing check of this commit,
and the layout figures are those of the next full run.
