====================================
 23 Release 1.4, recorded sign-off
====================================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
0e2af3c beside the locked copy of the limits and testbench, with an empty build
folder, and ran to its end, the project's own checks included. It wrote
``runs/signoff.csv``, committed as 6e3021f. Its final DEFs equal run 21's (tile
9ee22fbc..., top dcd6f7fe...), since 0e2af3c differs from 6faf496 in no layout
input.

The verdicts were::

    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    SIGNOFF PASS callao_ime: 31 passed; not applicable: antenna, rebuilt, record

The sign-off's figures include, for the tile, setup +38.4 ps and hold +7.0 ps,
16.43 mW and 4,985.9 um2 of cells, and for the top, setup +85.0 ps and hold
+9.1 ps, top logic power 19.32 mW, ``axil_clk`` less ``clk`` +22.7 ps at SS and
+17.7 ps at FF, 23,702 placed cells, engine power 178.7 mW and workload energy
1,045.5 nJ with each SRAM counted once.

The own checks of ``make checks`` gave::

    SLVT PASS sad_tile: 13.3 % SLVT cells (3917 of 29371), limit 25 %
    SLVT PASS callao_ime: 9.3 % SLVT cells (2214 of 23702), limit 25 %
    UTILIZATION PASS sad_tile: 63.41 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS func: setup 57.8 ps, hold 20.9 ps
    FLAT PASS FF func: setup 211.5 ps, hold 7.0 ps
    FLAT PASS SS shift: setup 2144.0 ps, hold 20.9 ps
    FLAT PASS FF shift: setup 2762.2 ps, hold 7.0 ps
    FLAT COUPLED FAIL SS func: negative coupled slack, setup -2.2 ps, hold 19.4 ps
    FLAT COUPLED PASS FF func: setup 193.2 ps, hold 6.1 ps
    FLAT COUPLED PASS SS shift: setup 1782.3 ps, hold 19.4 ps
    FLAT COUPLED PASS FF shift: setup 2553.8 ps, hold 6.1 ps
    BALANCE SS  clk 408.8 ps  axil_clk 432.0 ps  difference +23.2 ps  inside
    BALANCE FF  clk 239.2 ps  axil_clk 257.3 ps  difference +18.0 ps  inside
    SCAN-IN PASS sad_tile: 5740 registers, 47 outputs independent of scan_in with scan_en low
    SCAN-IN PASS callao_ime: 5615 registers, 108 outputs, 5144 macro input pins independent of scan_in with scan_en low
    SPARES PASS sad_tile: 32 clusters in 7 regions, 285 gates, 61 flops, 2 clock gates, 64 ties, 0 used
    SPARES PASS callao_ime: 70 clusters in 17 regions, 700 gates, 174 flops, 13 clock gates, 140 ties, 0 used
    COUPLING PASS sad_tile: func shift, setup at SS and hold at FF meet 0 and 5 ps
    COUPLING PASS callao_ime: func shift, setup at SS and hold at FF meet 0 and 5 ps

The latency, reset, scan, result counter, bump and floorplan checks passed. The run
ended with make's error for the one failed check, ``check-flat-coupled``, whose miss
is listed in the README and the specification (sections 18.6 and 18.10).

Coupled timing and tile pins
============================

The coupling checks gave coupled setup at SS and hold at FF of +7.5 and +6.1 ps in
the tile and +8.8 and +6.1 ps at the top in ``func``, and +878.4 / +6.1 and
+1,997.9 / +6.1 ps in ``shift``. At the top the latest tile inputs under coupling
are 397.0 ps (share 440) and 351.3 ps (share 390), the results 354.4 ps (440) and
393.6 ps (500), and the earliest data input arrives 31.6 ps after the tiles' mean at
FF in plain timing (21.1 ps under coupling).

Circuit simulation
==================

``make report-coupling-spice`` ran on the trial build of the same layout (equal
final DEFs) and joined all five cases; every deck check lies within -17 to +10 %::

    level      edge   mode      plain    router    static  holds       figure    margin
    sad_tile   setup  func       36.3       7.5      30.7  router         7.5         -
    sad_tile   hold   func        7.3       6.1       6.7  router         6.1      +1.1
    sad_tile   hold   shift       7.3       6.1       6.7  router         6.1      +1.1
    callao_ime setup  func       89.8       8.8      22.7  neither        8.8         -
    callao_ime hold   func        9.4       6.1       6.3  static         6.3      +1.3
