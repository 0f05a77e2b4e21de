======================================================
 21 Release 1.4, first record of the final layout
======================================================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
6faf496 beside the locked copy of the limits and testbench, with an empty build
folder, and ran to its end, the project's own checks included. Its final DEFs
equal those of the working build (tile 9ee22fbc..., top dcd6f7fe...).

The verdicts were::

    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    FAIL  goals        10 of 11 items passed, 0 s
            fail pending/axil_clk_offset_ss_ps: nothing fails under the pending row callao_ime:goals:axil_clk_offset_ss_ps: remove the row
    FAIL  faults       16 of 17 items passed, 302 s
            fail pending/spares_region_removed: nothing fails under the pending row callao_ime:faults:spares_region_removed: remove the row
    SIGNOFF FAIL callao_ime (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, record

Both of the top's failures are the two rows of ``signoff/pending``, whose items now
pass: ``axil_clk`` less ``clk`` reads +22.7 ps at SS and +17.7 ps at FF, and the
top's spare check passes with its planted fault failing. Commit 78cee80 removes the
rows.

The own checks of ``make checks`` gave::

    SLVT PASS sad_tile: 13.3 % SLVT cells (3917 of 29371), limit 25 %
    SLVT PASS callao_ime: 9.3 % SLVT cells (2214 of 23702), limit 25 %
    UTILIZATION PASS sad_tile: 63.41 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS func: setup 57.8 ps, hold 20.9 ps
    FLAT PASS FF func: setup 211.5 ps, hold 7.0 ps
    FLAT COUPLED FAIL SS func: negative coupled slack, setup -2.2 ps, hold 19.4 ps
    FLAT COUPLED PASS FF func: setup 193.2 ps, hold 6.1 ps
    FLAT COUPLED PASS SS shift: setup 1782.3 ps, hold 19.4 ps
    FLAT COUPLED PASS FF shift: setup 2553.8 ps, hold 6.1 ps
    BALANCE SS  clk 408.8 ps  axil_clk 432.0 ps  difference +23.2 ps  inside
    BALANCE FF  clk 239.2 ps  axil_clk 257.3 ps  difference +18.0 ps  inside
    SPARES PASS sad_tile: 32 clusters in 7 regions, 285 gates, 61 flops
    SPARES PASS callao_ime: 70 clusters in 17 regions, 700 gates, 174 flops
    COUPLING PASS sad_tile: func shift, setup at SS and hold at FF meet 0 and 5 ps
    COUPLING PASS callao_ime: func shift, setup at SS and hold at FF meet 0 and 5 ps

The scan, scan-in, latency, reset, result counter and floorplan checks passed.

Cause and fix
=============

The layout closes the balance, both spare covers and the used-spare case
(specification, sections 18.9 and 18.10). Flat coupled setup failed at -2.2 ps on
the column paths of ``u_tile1`` and ``u_tile2`` (``acc_sum`` to ``cost[31]``),
which the tile's own coupled timing put at +7.5 ps or more: the tile with its
reserves lost about 5 ps of coupled setup against run 20's, with or without its
area recovery. Commit a9b3a31 swaps the cells on the paths of the tile's ends under
15 ps of coupled setup to SLVT in the routed recovery. Run 22 records that layout.
