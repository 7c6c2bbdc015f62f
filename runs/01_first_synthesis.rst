.. ===========================================================================
.. 01_first_synthesis.rst : first synthesis and the choice of TAPS
.. ===========================================================================

==================================
Run 01: first synthesis and TAPS
==================================

The first full-size synthesis was made to count cells per unit and to set
``TAPS`` within the accepted range of 6 to 10, so that the block comes
nearest the planned 31,000 cells. The RTL is that of commit ``a576131``.
Each value was synthesized flat by ``flow/synth.tcl`` with the slow
Liberty::

    make synth TAPS=<n> BUILD_DIR=build/taps_study/t<n> NUM_THREADS=1

The counts are Yosys's own ``cells`` lines of ``reports/synth_stat.txt``,
macros included, and the area includes the macros.

====  ======  ======  ==========
TAPS  Cells   Macros  Area (um2)
====  ======  ======  ==========
6     34,144  12      1,352,454
7     35,639  13      1,419,149
8     37,260  14      1,487,069
9     38,502  15      1,551,722
10    39,619  16      1,615,240
====  ======  ======  ==========

Each tap adds about 1,370 cells and one macro. Even at ``TAPS`` = 6 the
block is 10% over the planned size, so ``TAPS`` was set to 6, the nearest
value. The bank count, and with it the macro count, is ``TAPS`` + 6 = 12,
not the 14 of the plan's ``TAPS`` = 8. The stopband of the prototype
filter at ``TAPS`` = 6 reaches -85.5 dB (-89.7 dB at 8), still beyond the
74 dB dynamic range of a 12-bit input.

The hierarchical run (``make units``) at ``TAPS`` = 6 shows where the
cells are. The sum is larger than the flat count because the units are
optimized apart.

=======================  ======  =====  ==========
Unit                     Cells   Flops  Area (um2)
=======================  ======  =====  ==========
``u_fft32_sdf``          22,417  8,882  557,537
``u_polyphase_mac``      8,145   280    86,084
``u_slot_switch``        4,375   358    51,315
``u_input_sequencer``    1,633   669    42,743
``u_coefficient_rom``    1,184   94     13,451
``u_tap_delay_line``     721     200    13,713
``u_register_port``      700     223    14,541
``u_map_store``          449     99     7,709
``u_downlink_pipe``      421     420    20,583
``u_control_registers``  309     44     4,162
others                   58      8      399
=======================  ======  =====  ==========

The FFT holds 55% of the cells and 69% of the cell area, mostly the 7,936
delay-line flip-flops that the plan keeps as registers. The plan estimated
14,500 cells for it. Its rotators use four 16 x 9 multipliers each so that
every stage fits one 7.14 ns cycle.

Not checked in this run: timing, which is judged at placement (run 02).
