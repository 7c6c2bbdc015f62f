.. ===========================================================================
.. 21_release_1_2.rst : record build and release build of 1.2
.. ===========================================================================

===================================
Run 21: record and release of 1.2
===================================

Release 1.2 was built twice from clean clones. The first build renewed
the derivative's rows of ``runs/signoff.csv`` (run 21r), and the second is
the release build of all three blocks (run 21).

Run 21r was ``make t8-level-signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``
on a clean clone of commit ``92113e4`` with an empty build folder, from
16:21 to 17:36 on this host. It built the derivative to its final views,
ran its sign-off with ``--record``, its hand-off views and every own check
of the level. All passed, and the sign-off run wrote the derivative's rows
only. Commit ``993f792`` adds them, with the run records, to ``92113e4``.

.. code-block:: text

   SIGNOFF PASS hymettus_cbf_t8: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record   (--record)

The layout picture of the record build, metals and cell outlines from its
GDS, is ``runs/21_layout_t8.png`` (``make t8-picture``).

Figures
=======

The derivative's figures of release 1.1, of the record build and of the
release build are compared in the following table. They are sign-off's, except the leaves
(``make power-split``), the SRAM lead, utilization and strip density
(``make t8-check-targets``), the format stage (``make t8-check-format``)
and the models (``make t8-check-abstract``, worst port at slow, typical
and fast).

================================  =============================  ==================================  ==================================
Figure                            1.1, run 19                    1.2, run 21r                        1.2, run 21
================================  =============================  ==================================  ==================================
power, typical (goal 130 mW)      154.9 mW                       93.57 mW                            93.60 mW
clock network (goal 28 mW)        54.9 mW                        21.49 mW                            21.49 mW
setup, slow (func, scan_enable)   +0.275, +0.275 ns              +0.182, +0.182 ns                   +0.196, +0.196 ns
setup, scan_shift, slow           +3.940 ns                      +3.071 ns                           +3.078 ns
setup, typical and fast           +2.075, +2.404 ns              +2.230, +2.506 ns                   +2.233, +2.508 ns
hold, slow, typical, fast         +0.239, +0.125, +0.053 ns      +0.137, +0.091, +0.041 ns           +0.121, +0.085, +0.042 ns
clock latency and skew, clk       2.094, 0.537 ns                2.457, 0.548 ns                     2.460, 0.549 ns
port registers, slow              0.114 func, 0.271 scan_enable  0.252 func, 0.283 scan_enable       0.258 func, 0.287 scan_enable
clock-pin slew, typical           51 ps                          120 ps                              120 ps
SRAM clock lead, slow             0.519 to 0.818 ns              0.560 to 0.826 ns                   0.564 to 0.826 ns
clock buffers (sign-off's table)  3,007 buf_16, 50 buf_8         819 buf_16, 502 buf_8, 1,751 buf_4  819 buf_16, 502 buf_8, 1,751 buf_4
deepest clock level               16                             18                                  18
leaves, sinks per leaf            2,084, 5.54                    2,215, 5.22                         2,215, 5.22
static drop, VDD and VSS          0.218%, 0.208%                 0.181%, 0.189%                      0.181%, 0.186%
synthesized, placed cells         37,767, 49,158                 38,224, 50,027                      38,224, 50,034
utilization, start and final      46.11%, 52.68%                 46.28%, 51.26%                      46.28%, 51.27%
strip density, format stage       54.4%, +5.020 ns               50.1%, +4.870 ns                    50.1%, +4.881 ns
models against the flat block     8, 7, 10 ps                    4, 3, 4 ps                          4, 3, 3 ps
================================  =============================  ==================================  ==================================

Power by part
=============

Sign-off's per-instance power tables of run 19 and run 21r, split by
``make power-split``, are compared in the following table.

===========  =========  ======  =========  ======
Part         1.1 cells  1.1 mW  1.2 cells  1.2 mW
===========  =========  ======  =========  ======
flops           11,541   63.12     11,541   34.50
clock cells      3,260   54.68      3,072   21.15
clock gates         37    0.26         57    0.34
macros              14   20.30         14   20.30
other logic    167,404   16.51    173,862   17.28
total          182,256  154.87    188,546   93.57
===========  =========  ======  =========  ======

The flops by unit are compared in the following table.

=================  =========  ======  =========  ======
Flops              1.1 flops  1.1 mW  1.2 flops  1.2 mW
=================  =========  ======  =========  ======
FFT, delay lines       7,936   39.90      7,936   11.23
FFT, other flops         901    6.81        901    6.74
u_downlink_pipe          420    4.43        420    4.57
u_polyphase_mac          352    3.34        352    3.29
u_slot_switch            360    2.78        360    2.78
u_tap_delay_line         450    2.24        450    2.29
u_input_sequencer        669    1.80        669    1.81
other units              453    1.82        453    1.79
=================  =========  ======  =========  ======

The clock cells by master are compared in the following table. The
inverters of release 1.1 were all dummy loads.

=============  =========  ======  =========  ======
Clock cell     1.1 cells  1.1 mW  1.2 cells  1.2 mW
=============  =========  ======  =========  ======
sg13g2_buf_16      3,007   54.05        819   10.44
sg13g2_buf_4           0    0.00      1,751    6.28
sg13g2_buf_8          50    0.48        502    4.43
sg13g2_inv_1          81    0.03          0    0.00
sg13g2_inv_16          1    0.01          0    0.00
sg13g2_inv_2          59    0.04          0    0.00
sg13g2_inv_4          55    0.06          0    0.00
sg13g2_inv_8           7    0.01          0    0.00
=============  =========  ======  =========  ======

Release build
=============

The release build is one ``make signoff NUM_THREADS=7
T8_SIGNOFF_ARGS=--release`` from an empty build folder on a clean clone of
commit ``993f792``. Its first attempt started at 17:33 and failed at about
18:24, when the host's disk filled. The base's repair stage
(``6_1_repair``), the derivative's hand-off views and the derivative's
sign-off run, which had passed design, size, structure and antenna, all
stopped with "No space left on device". The disk held this project's own
trial builds and earlier release clones. They were deleted, which left
77 GB free, and the same command was started again at 18:26 in a new
clone of the same commit (run 21).

Run 21 exited 0 at 20:26, after 2 h 00 min, and every part passed. It built the base, the rounding revision on the base's
routed database, the revision with both ECOs on the rounding revision's,
and beside them the derivative, with the sign-off, hand-off views and own
checks of each. The derivative's sign-off run was its release run, and its
record check judged it against run 21r's rows (21 items). The base and the
revision with both ECOs were judged against release 1.0.1's rows. The lock
check ran in the project's folder and passed (LOCK PASS).

.. code-block:: text

   SIGNOFF PASS hymettus_cbf_t8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS hymettus_cbf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL hymettus_cbf_rounding (not signed off): 21 passed; not run: lock, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, faults, record
   SIGNOFF PASS hymettus_cbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The base and the revision with both ECOs came out of run 21 with run 19's
figures, as the following table
shows.

===============================  =========================  =========================  =========================
Figure                           base, run 19               base, run 21               both ECOs, run 21
===============================  =========================  =========================  =========================
setup, slow (func, scan_enable)  +0.175, +0.167 ns          +0.175, +0.167 ns          +0.157, +0.157 ns
setup, scan_shift, slow          +3.984 ns                  +3.984 ns                  +3.321 ns
hold, slow, typical, fast        +0.223, +0.099, +0.046 ns  +0.223, +0.099, +0.046 ns  +0.144, +0.086, +0.032 ns
power, clock network             144.6, 51.9 mW             144.6, 51.9 mW             144.7, 51.9 mW
placed cells, utilization        45,197, 53.04%             45,197, 53.04%             45,303, 53.08%
===============================  =========================  =========================  =========================
