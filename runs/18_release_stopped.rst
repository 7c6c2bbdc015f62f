.. ===========================================================================
.. 18_release_stopped.rst : stopped release build of 1.1, model and repair fixes
.. ===========================================================================

=======================================================
Run 18: stopped release build, model and repair fixes
=======================================================

Run 18 was ``make signoff NUM_THREADS=7`` on a clean clone of commit
``20103d0`` with an empty build folder, started at 05:22 on this host. It
was stopped at 06:23, once the derivative's repair stage had closed with
a setup miss, and its databases were then used to try the fix of the
repair stage. Before it, the slow model's output offset of run 17 was
found and removed on run 17's databases.

The slow model's output offset
==============================

Run 17's derivative failed ``make check-abstract`` at slow, with every
output group's worst port 13 to 18 ps pessimistic in the model. Before
this run the slow model of run 17 was timed again in sessions of its own
on run 17's databases and views, with report_checks on ``scan_out[7]`` in
the flat block, in the model's own session and in the wrapper (probe
scripts, not kept in the repository):

=================================================  ==========  ========
``scan_out[7]``, setup at slow                     arrival ns  slack ns
=================================================  ==========  ========
flat block, with its driver and SPEF               4.0612      2.2143
wrapper, run 17's model                            4.1282      2.1932
wrapper, model without the output load in its SDC  4.1097      2.2118
=================================================  ==========  ========

In the model's session the path from ``clk`` to ``scan_out[7]`` took
3.6982 ns without derates, with the SDC's 10 fF load and 1.3 fF of wire
on the port's net. The model's arc read 3.6977 ns at its first load index
of 1 fF, and rose from there with the slope of the output buffer
``sg13g2_buf_4`` at its 1.29 ns input slew, 1.747 ns/pF. The arc's base
delay therefore already held the 10 fF, and the wrapper's 11.3 fF added
17.5 ps on top. In the same session, ``set_load 0`` on the port left the
net's load at 11.26 fF (``report_net`` moved it from pin to wire load) and
the arrival unchanged, so the load had to be absent before the session's
first timing. ``flow/handoff.tcl`` now writes the model's SDC without the
``set_load`` line, as it did before without the driving cell; it stops
with an error when the common constraints have no ``set_load`` line, which
was seen once on a copy of the constraints without it.

With models rebuilt that way from run 17's databases (``make handoff
check-abstract`` in run 17's clone), ``make check-abstract`` passed at all
three corners on the base, on the revision with both ECOs and on the
derivative. The worst ports were 15, 16 and 8 ps at slow (all
``hop_strobe`` setup), and every output group of the derivative lay within
3 ps at slow.

What remains is on the inputs. ``hop_strobe`` reads 15 ps pessimistic on
the base at slow. The block's ``clk`` net reaches its tree roots over wires
of different lengths: in the flat block its driver and wire reach
``delaybuf_33_clk`` after 0.169 ns and ``clkbuf_0_clk`` after 0.227 ns.
The model has one clock pin with one arrival, and its arcs were built
from an ideal transition at the port, so the spread between the roots is
not the flat block's. This was read from the paths; no change was tried.

The build
=========

The base's stages gave a final report equal to run 15's, line for line
(setup +0.208 ns, hold +0.227 ns at slow and +0.057 ns at fast, 45,209
cells), so the route stage came out as in run 15 this time. The
derivative's route stage differed from run 17's by two instances (49,001
against 49,003) and some picoseconds of hold, and its finish stage read
setup +0.275 ns and hold -0.009 ns at fast. Its repair stage then closed
with::

   setup, slow                    -0.042     -0.042
   hold, slow                      0.175      0.000
   hold, fast                      0.023      0.000

The worst path ran from ``scan_en`` to the ``SCE`` pin of
``u_fft32_sdf.stage3.line_gate.gate``. On the finish stage's extraction
``fanout9501`` (``sg13g2_buf_2``) drove nine loads, one over the SDC's
fanout limit of 8, with the path at +0.361 ns. The repair stage's
``repair_design`` split that net with a new ``sg13g2_buf_2``
(``fanout9550``), and its ``repair_timing -setup`` found no violation,
since the new net had no parasitics (EST-0027). Once routed, the new
buffer drove eight loads over 0.24 pF with a 0.77 ns slew and took 0.675
ns, and the path read -0.042 ns. It is the kind of miss that run 17's fix
(setup repair in the repair stage, no ``sg13g2_buf_1`` on the
derivative) was made for, one step later: the repair stage's own buffers
were still judged without wires.

The fix
=======

The repair stage now has a second round on the first round's own
extraction, which repairs setup by sizing and pin swaps only (no new
net), then hold to its margin. A first version extracted in the router's
session before the database was written. On the derivative it resized
``fanout9550`` and added one hold buffer, and the final report read
setup +0.226 ns, hold +0.229 ns at slow and +0.050 ns at fast. On the
base, where the second round changed nothing, its final report was
unchanged, but the final DEF held 792 ``RECT`` patches against 77,322 in
run 17's, since that extraction drops the router's patches, and the ECO
stage's router stopped on the database with DRT-1010 (non-orthogonal
wires). The ECO finish stage had been given the same round in that
version, and it was taken out again before any build.

The stage now runs in two sessions: the first round writes
``6_1_repair`` and then its extraction, and the second round reads both.
Tried on this run's finish databases, at four threads on the derivative
and three on the base, the first round of the derivative changed 9 cells
and the second 2 (``fanout9550`` resized up, one hold buffer). Its final
report read::

   setup, slow                     0.238      0.000
   hold, slow                      0.241      0.000
   hold, fast                      0.050      0.000

with 83,280 patches in the final DEF. On the base the first round changed
1 cell and the second none; its final report equalled the build's own
line for line, with 77,481 patches in the DEF, and the ECO stage's router
ran on that database without error.

Not checked
===========

The databases of this run were not read by sign-off. The two-session
repair stage was tried on this run's finish databases, not in a release
build; run 19 is that build.
