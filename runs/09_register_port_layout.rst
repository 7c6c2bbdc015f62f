.. ===========================================================================
.. 09_register_port_layout.rst : base with the register port fix, old flow
.. ===========================================================================

==============================================
Run 09: register port fix through the old flow
==============================================

Run 09 was ``make signoff NUM_THREADS=6`` from an empty build folder on a
clean clone of commit ``4b66084``: the RTL with the register port fix
(run 08), the outline reserved at RTL freeze, and otherwise the flow of
run 07. It shows what the fix and the fixed outline do to the layout, and
it gave the sign-off figures that the flow changes of the next runs were
judged against. It ran outside the project's folder, so the lock check
was not applicable there.

Result
======

The run ended ``SIGNOFF FAIL`` with 26 checks passed. The failures were
slack, electrical and record:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.028495 ns (at least 0), scan_in[9] to u_map_store.map_entry[51]$_DFF_P_/SCD; 18 of 22814 endpoints miss, by 0.1892 ns in all
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_tap_delay_line.bank[0].capture[3]$_DFF_P_/Q 306 fF (at most 300), place6333/X 305 fF (at most 300)
   fail pending/slew/*: nothing fails under the pending row hymettus_cbf:electrical:slew/*: remove the row

The hold misses are scan input paths at the fast corner, which the flow
read at nominal capacitance and sign-off at 0.88 times it. The
capacitance pins are a flop output and a placement buffer, both read at
1.12 times the nominal capacitance by sign-off and not by the flow. Both
kinds are the flow-against-sign-off gap of run 10. The record check failed
because the figures moved by more than 2% from run 07's.

====================================  ===============  ===============
Figure                                Run 07           Run 09
====================================  ===============  ===============
synthesized cells                     34,132           34,366
placed cells                          45,296           45,013
starting utilization                  46.04%           46.10%
setup, slow                           +0.245 ns        +0.198 ns
hold, slow / typical / fast           +0.096 / +0.075  +0.063 / +0.021
                                      / +0.020 ns      / -0.028 ns
clock skew of ``clk`` (sign-off)      0.731 ns         0.524 ns
port skew                             0.380 ns         0.243 ns
slew / capacitance pins over          2 / 1            0 / 4
DRC, LVS                              0, match         0, match
IR drop                               0.280%           0.285%
power                                 145.3 mW         144.3 mW
====================================  ===============  ===============

Every project check passed, among them the format stage slack (4.998 ns),
the four-state reset check, the scan flush of all 16 chains and the
requirement targets. Bench, coverage (99.3% of lines, 98.4% of branches),
mutants (100%), gate-level simulation (24 runs), equivalence and the
RTL check passed on the fixed register port.
