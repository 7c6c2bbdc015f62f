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

The derivative's figures of release 1.1 and of the record build are
compared in the following table. They are sign-off's, except the leaves
(``make power-split``), the SRAM lead, utilization and strip density
(``make t8-check-targets``), the format stage (``make t8-check-format``)
and the models (``make t8-check-abstract``, worst port at slow, typical
and fast).

================================  =============================  ==================================
Figure                            1.1, run 19                    1.2, run 21r
================================  =============================  ==================================
power, typical (goal 130 mW)      154.9 mW                       93.57 mW
clock network (goal 28 mW)        54.9 mW                        21.49 mW
setup, slow (func, scan_enable)   +0.275, +0.275 ns              +0.182, +0.182 ns
setup, scan_shift, slow           +3.940 ns                      +3.071 ns
setup, typical and fast           +2.075, +2.404 ns              +2.230, +2.506 ns
hold, slow, typical, fast         +0.239, +0.125, +0.053 ns      +0.137, +0.091, +0.041 ns
clock latency and skew, clk       2.094, 0.537 ns                2.457, 0.548 ns
port registers, slow              0.114 func, 0.271 scan_enable  0.252 func, 0.283 scan_enable
clock-pin slew, typical           51 ps                          120 ps
SRAM clock lead, slow             0.519 to 0.818 ns              0.560 to 0.826 ns
clock buffers (sign-off's table)  3,007 buf_16, 50 buf_8         819 buf_16, 502 buf_8, 1,751 buf_4
deepest clock level               16                             18
leaves, sinks per leaf            2,084, 5.54                    2,215, 5.22
static drop, VDD and VSS          0.218%, 0.208%                 0.181%, 0.189%
synthesized, placed cells         37,767, 49,158                 38,224, 50,027
utilization, start and final      46.11%, 52.68%                 46.28%, 51.26%
strip density, format stage       54.4%, +5.020 ns               50.1%, +4.870 ns
models against the flat block     8, 7, 10 ps                    4, 3, 4 ps
================================  =============================  ==================================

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
77 GB free, and the same command was started again at 18:26 in a new clone of the same
commit (run 21). Its result is not in this record.
