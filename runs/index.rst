.. ===========================================================================
.. index.rst : table of the runs
.. ===========================================================================

==========
Run table
==========

Each run that decided something is listed in the following table, with
its record. Slacks are at the slow corner for setup and at the worst
corner for hold. A dash marks a figure that the run did not measure.

===  =======  =====================  ========  ========  =======  ========  ===  =========  ===========================
Run  RTL      Stage reached          WNS ns    TNS ns    Hold ns  Overflow  DRC  Area mm2   Record
===  =======  =====================  ========  ========  =======  ========  ===  =========  ===========================
01   a576131  synthesis, TAPS 6-10   --        --        --       --        --   1.35 (6)   01_first_synthesis.rst
02a  a576131  placement              -0.497    -0.497    --       0         --   3.31 core  02_placement.rst
02b  a576131  placement, repaired    -0.019    -0.019    --       0         --   3.31 core  02_placement.rst
fp   a576131  placement, 2 variants  see rec.  see rec.  --       0         --   3.31 core  floorplan_comparison.rst
03   112c468  detailed route         0.315     0         -0.054   0         0    3.39 die   03_first_full_pass.rst
04   112c468  GDS, whole sign-off    0.300     0         0.012    0         0    3.39 die   04_whole_signoff.rst
05   112c468  GDS, part sign-off     0.282     0         0.019    0         --   3.39 die   05_trial.rst
06   112c468  GDS, whole sign-off    0.143     0         0.017    0         0    3.39 die   06_second_pass.rst
07   112c468  GDS, whole sign-off    0.245     0         0.020    0         0    3.39 die   07_sram_retune.rst
08   --       bench, register port   --        --        --       --        --   --         08_register_port.rst
09   4b66084  GDS, whole sign-off    0.198     0         -0.028   0         0    3.39 die   09_register_port_layout.rst
10   112c468  trials on run 07       0.255     0         0.037    --        0    3.39 die   10_corner_extraction.rst
11   112c468  trials, tree to route   -0.776    -3.965    -0.098   --        --   3.39 die   11_clock_tree_trial.rst
12   112c468  ECO trials on run 07   0.247     0         0.023    --        0    3.39 die   12_eco_trial.rst
13   4b66084  GDS, release, base     0.174     0         0.012    0         0    3.39 die   13_release.rst
13e  ECO      GDS, both ECOs         0.170     0         0.011    0         0    3.39 die   13_release.rst
14   4b66084  finish, repair stages  0.175     0         0.046    --        --   3.39 die   14_release_fixes.rst
15   4b66084  GDS, release, base     0.208     0         0.057    0         0    3.39 die   15_release_1_0_1.rst
15e  ECO      GDS, both ECOs         0.188     0         0.025    0         0    3.39 die   15_release_1_0_1.rst
16   71df431  detailed route, t8     0.276     0         -0.043   0         0    3.72 die   16_derivative_floorplan.rst
17   4b66084  GDS, release, base     0.167     0         0.046    0         0    3.39 die   17_release_1_1.rst
17e  ECO      GDS, both ECOs         0.157     0         0.032    0         0    3.39 die   17_release_1_1.rst
17t  t8       GDS, release, t8       0.275     0         0.031    0         0    3.72 die   17_release_1_1.rst
18   t8       repair stage, t8       0.238     0         0.050    --        --   3.72 die   18_release_stopped.rst
19   4b66084  GDS, release, base     0.167     0         0.046    0         0    3.39 die   19_release_1_1.rst
19e  ECO      GDS, both ECOs         0.157     0         0.032    0         0    3.39 die   19_release_1_1.rst
19t  t8       GDS, release, t8       0.275     0         0.053    0         0    3.72 die   19_release_1_1.rst
20   t8       tree trials, t8        see rec.  see rec.  --       --        --   3.72 die   20_power_recovery.rst
20a  t8       GDS, candidate A, t8   0.265     0         0.042    0         0    3.72 die   20_power_recovery.rst
20b  t8       GDS, candidate B, t8   0.140     0         0.042    0         0    3.72 die   20_power_recovery.rst
21r  t8       GDS, record, t8        0.182     0         0.041    0         0    3.72 die   21_release_1_2.rst
21   4b66084  GDS, release, base     0.167     0         0.046    0         0    3.39 die   21_release_1_2.rst
21e  ECO      GDS, both ECOs         0.157     0         0.032    0         0    3.39 die   21_release_1_2.rst
21t  t8       GDS, release, t8       0.196     0         0.042    0         0    3.72 die   21_release_1_2.rst
22   4b66084  GDS, three blocks      --        --        --       --        --   3.39 die   22_scan_chain_check.rst
===  =======  =====================  ========  ========  =======  ========  ===  =========  ===========================

The WNS, TNS, hold and DRC of runs 03 to 07 are the sign-off command's, on
extracted parasitics at its slow (setup) and worst (hold) corner; run 05
left DRC out. Runs 04 to 07 built the flow of commits ``af60bcc``,
``b33f614`` (with run 04's SRAM clock branches), ``dc61ad3`` and
``5bda000``. The area of run 01 is the
synthesized cell and macro area.

Run 09 built commit ``4b66084`` and was read by the whole sign-off. Run
13 built commit ``e186101`` (RTL of ``4b66084``, and the ECO revisions'
patched RTL in row 13e) and is the release run of 1.0. Run 14 reran the finish
and repair stages on run 13's route database and read them with
sign-off's timing group. Run 15 built commit ``999256d`` (the same RTL,
the ECO revisions' patched RTL in row 15e) and is the release run of
1.0.1. Run 16 built the derivative ``hymettus_cbf_t8`` (its patches at
commit ``71df431``) to detailed routing and judged its floorplan at global
route; its figures are the route stage's own on extracted parasitics,
before the finish stage's repair. Run 17 built commit ``5fec055``: the base (RTL of
``4b66084``), the ECO revisions (row 17e) and the derivative (row 17t, its
patch chain) in one release build. Run 18 built commit ``20103d0`` and
was stopped after the derivative's repair stage, which read -0.042 ns;
its row gives the repair stage's own final report when rerun in two
sessions on that run's finish database. Run 19 built commit ``542041c``
(the base with the RTL of ``4b66084``, the ECO revisions in row 19e and
the derivative in row 19t) and is the release run of 1.1. Run 20 rebuilt the derivative's tree stage
in thirteen trials and routed two candidates, with the power estimate of
each; its rows 20a and 20b are sign-off's figures of candidates A and B.
Run 21r built commit ``92113e4`` and renewed the derivative's recorded
figures. Run 21 built commit ``993f792`` (the base with the RTL of
``4b66084``, the ECO revisions in row 21e and the derivative in row 21t)
and is the release run of 1.2. Run 22 built the base, both ECO revisions
and the derivative from the sources of commit ``da04ba6``, ran the
floorplan check's chain items on their placed, stitched and final
databases and sign-off's ``rtl`` check on them, and ran no other sign-off
check; its area is the base's die. The
figures of runs 10 and 12 are the sign-off command's on their trial
databases, those of run 11 are the route stage's own on extracted
parasitics with the capacitance per corner, before the finish stage's
repair.
