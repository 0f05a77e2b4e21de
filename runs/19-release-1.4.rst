=====================================
 19 Release 1.4 layout, release run
=====================================

``make THREADS=15 signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
fafcc85 beside the locked copy of the limits and testbench, with an empty build
folder, and compared every figure with run 18's record. Commits after c0127a2 change
only documents and ``runs/signoff.csv``, so the layout is run 18's.

The verdicts were::

    PASS  drc          3 of 3 items passed, 319 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 70 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       14 of 15 items passed, 242 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL callao_ime (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The own checks of ``make checks`` gave::

    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles, case tests/cases/rate_terms
    XRESET PASS 0 of 5722 samples unknown (resets seen by 3 edges, 300 cycles idle, one block, 300 cycles tail), case tests/cases/rate_terms
    SLVT PASS sad_tile: 8.7 % SLVT cells (2577 of 29499), limit 25 %
    SCAN PASS sad_tile: 12 chains, 5614 flops, 11 loads each checked in every flop and at scan_out
    SLVT PASS callao_ime: 8.4 % SLVT cells (1933 of 23118), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50323 flops, 11 loads each checked in every flop and at scan_out
    UTILIZATION PASS sad_tile: 63.04 % routed, band 62.00 % to 63.48 % (target, and one 2.160 um step of core height above it)
    FLAT PASS SS: setup 42.9 ps, hold 19.3 ps
    FLAT PASS FF: setup 201.6 ps, hold 7.1 ps
    FLAT COUPLED SS timed in 15.9 s
    FLAT COUPLED FAIL SS: negative coupled slack, setup -48.4 ps, hold 0.7 ps
    FLAT COUPLED FF timed in 16.8 s
    FLAT COUPLED FAIL FF: negative coupled slack, setup 146.3 ps, hold -3.8 ps
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0, 4 reset edges, every value checked
    BALANCE PASS
    SPARES PASS sad_tile: 33 clusters in 7 regions, 264 gates, 33 flops, 2 clock gates, 66 ties, 0 used; each of 26940 cells has 8 gates and 1 flop within 15 um, 16 gates and 2 flops within 30 um
    SPARES PASS callao_ime: 63 clusters in 16 regions, 630 gates, 126 flops, 12 clock gates, 126 ties, 0 used; each of 19992 cells has 16 gates and 4 flops within 30 um
    COUPLING PASS sad_tile: setup at SS and hold at FF meet 0 and 5 ps
    COUPLING FAIL SS: coupled setup -8.9 ps below the target of 0.0 ps, see build/checks/coupling_callao_ime/SS.txt
    COUPLING FAIL SS: 4704 tile pins miss their budgets under coupling, see build/checks/coupling_callao_ime/SS.txt
    COUPLING FAIL callao_ime

Under ``--release`` a pending row no longer opens a check, so the top's ``faults``
check fails on the coupling check's planted fault, which cannot be shown while the
coupling check fails on the top itself (``signoff/pending``). The ``record`` check
found every recorded figure of both levels equal to run 18's within its shares.
``make handoff`` and ``make readback`` were not repeated on this checkout; they
passed on run 18's, of the same layout.

Figures not listed here equal run 18's (``runs/18-release-1.4-record.rst``):
setup +42.9 ps and hold +7.1 ps in the tile, setup +44.9 ps and hold +9.0 ps at
the top.
