.. ===========================================================================
.. 22_scan_chain_check.rst : the floorplan check's chain item, rtl retry
.. ===========================================================================

=============================================================
Run 22: the floorplan check's chain item and the rtl retry
=============================================================

The floorplan check (``scripts/check_floorplan.tcl``, ``make
check-floorplan``) holds the placed design and the flow's settings to the
floorplan and scan targets in every landing. Its chain item counted a
chain only where a scan data pin (``SCD``) sat on the net of a
``scan_in`` port. The landing checks run it on the placed database, and
the chains are stitched later, in the stitch stage, so the item printed
``SKIP 16 scan chains  no chain stitched yet`` in every landing. On a
stitched database each ``scan_in`` port drives its own port buffer, not
a flop, so it would have skipped there too. A changed chain count or a
broken split into 15 ``clk`` chains and one ``reg_clk`` chain was
therefore found only by the stitch stage of a full build.

Change
======

The chain item is now two items, and neither can skip:

``16 scan chains set``
    ``SCAN_CHAINS`` is 16, and the database has exactly the ports
    ``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to
    ``scan_out[15]``.

``chains 0-14 on clk, 15 on reg_clk``
    Each scan flop's clock pin is traced through buffers, inverters and
    clock gates to its port. Before stitching (no ``SCD`` pin connected
    and no load on a ``scan_in`` net), the item holds the split that the
    stitch stage makes from these settings and flops: ``SCAN_CHAINS - 1``
    chains of ``clk`` flops, which must be 15, each with at least one
    flop, one chain of ``reg_clk`` flops, which must have at least one,
    and no scan flop on another clock. On a stitched database it traces
    each chain from ``scan_in[i]`` through buffers and delay cells to the
    next ``SCD`` pin, and from each flop's ``Q`` to the next, until a
    ``scan_out`` port. Every chain must end at its own port, chains 0 to
    14 must hold only ``clk`` flops and differ in length by at most one,
    chain 15 only ``reg_clk`` flops, no chain may end on the first stage
    of a synchronizer, and every scan flop must lie in exactly one chain.

The split rule itself (every chain but the last on ``clk``) is code in
``flow/stitch.tcl``; on the placed database the item holds the setting
and the flops that this rule splits, and on a stitched database it holds
the chains that the rule made. ``make check-floorplan CHECK_DB=<odb>``
runs the check on a later database.

Runs
====

Both levels were built from an empty build folder, from the sources of
commit ``da04ba6`` (RTL and flow as in release 1.2), at 8 threads (base)
and 6 threads (derivative) through the stitch stage and at 8 and 7 threads
from there to the GDS. Both ECO revisions were built on the base's routed
database at 7 threads. No sign-off run other than the ``rtl`` check below
read these builds. The changed script checked:

=================================  ==================================================================
Database                           Chain items
=================================  ==================================================================
base ``placed.odb``                PASS: setting 16, 16 and 16 ports; planned 15 ``clk`` chains of
                                   738 to 739 flops, 1 ``reg_clk`` chain of 109 flops
base ``5_2_stitch.odb``            PASS: traced ``clk`` chains of 738 to 739 flops, ``reg_clk`` chain
                                   of 109 flops
derivative ``placed.odb``          PASS: planned 15 ``clk`` chains of 762 to 763 flops, 1 ``reg_clk``
                                   chain of 109 flops
derivative ``5_2_stitch.odb``      PASS: traced ``clk`` chains of 762 to 763 flops, ``reg_clk`` chain
                                   of 109 flops
=================================  ==================================================================

The traced lengths equal those of the stitch stage's own report
(``reports/scan_chains.txt``: chains 0 to 2 of 739 flops, 3 to 14 of 738,
15 of 109 on the base). Every other item of the check passed on all four
databases. On each level's ``6_final.odb``, after the tree, the repairs and
hold buffering, the check traced the same lengths and passed.

Bad inputs
==========

The check was run with OpenROAD on the base's databases with the flow's
environment and one change each. Each run exited with status 1:

==========================================  ==========================================================
Input                                       Result
==========================================  ==========================================================
placed, ``SCAN_CHAINS=15``                  FAIL ``16 scan chains set`` (setting 15); FAIL split:
                                            planned 14 ``clk`` chains of 790 to 791 flops
stitched, ``SCAN_CHAINS=15``                FAIL ``16 scan chains set`` (setting 15); FAIL split
stitched, one ``SCD`` pin opened            FAIL split: chain 4 has 0 successors after 185 flops;
                                            738 scan flops in no chain; not balanced
stitched, ``scan_out[14]`` and              FAIL split: chain 14 ends at ``scan_out[15]``, chain 15
``scan_out[15]`` swapped                    at ``scan_out[14]``
stitched, first flop of chain 15 clocked    FAIL split: chain 15 holds flops of another clock than
from a ``clk`` net                          ``reg_clk`` (1)
==========================================  ==========================================================

The landing checks run the check on the placed database of each level, so
they hold the setting, the scan ports and the flops' clocks; the traced
chains are held where the check is given a stitched database, and by the
stitch stage's own trace, which stops the stage on a broken chain.

Equivalence retry
=================

Sign-off's ``rtl`` check leaves the product registers of the FFT rotators
to random cycles (pending row ``rtl-products``, reason starting
``tool:``). It was run again, ``signoff run ... --only rtl``, with
sign-off 1.6d on these builds:

=============================  ===========================================  =============================
Block                          Compare points on random cycles              ``make check-products``
=============================  ===========================================  =============================
base                           119 of 35,801 (270 s)                        PASS, rotators 1 and 3
revision with both ECOs        122 of 35,822 (250 s)                        PASS, rotators 1 and 3
derivative                     121 of 37,194 (274 s)                        PASS, rotators 1 and 3
=============================  ===========================================  =============================

Each point left to random cycles is a rotator product register, as in
runs 13 to 21, and the ``rtl`` check passed with that note on each block.
The rounding revision was not retried. The row stays open.
