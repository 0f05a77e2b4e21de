==============================================
 17 Release 1.4 with routed recovery, record
==============================================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
82ea033 beside the locked copy of the limits and testbench, with an empty build
folder, and ran to its end, the project's own checks included. It rebuilt both
levels with the routed recovery stage of specification section 18.3. A first start
on commit af93b40 was stopped when the tile's ``sdc`` check failed on the tile's
20 ps ``scan_in`` least delay, which the locked limits hold at 0 ps in the
functional mode; commit 82ea033 took that change back.

The verdicts were::

    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 66 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 1091 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       13 of 15 items passed, 277 s
    SIGNOFF FAIL callao_ime (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The own checks of ``make checks`` gave::

    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    XRESET PASS 0 of 5722 samples unknown
    SLVT PASS sad_tile: 8.7 % SLVT cells (2577 of 29499), limit 25 %
    SLVT PASS callao_ime: 8.4 % SLVT cells (1933 of 23098), limit 25 %
    SCAN PASS sad_tile: 12 chains, 5614 flops
    SCAN PASS callao_ime: 108 chains, 50323 flops
    UTILIZATION PASS sad_tile: 63.04 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS: setup 42.9 ps, hold 14.1 ps
    FLAT FAIL FF: hold 1.7 ps, below the floor of 5 ps
    FLAT COUPLED FAIL SS: negative coupled slack, setup -48.4 ps, hold 0.7 ps
    FLAT COUPLED FAIL FF: negative coupled slack, setup 146.3 ps, hold -5.1 ps
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0
    BALANCE PASS
    SPARES PASS sad_tile: 33 clusters in 7 regions
    SPARES PASS callao_ime: 63 clusters in 16 regions
    COUPLING PASS sad_tile: setup at SS and hold at FF meet 0 and 5 ps
    COUPLING FAIL SS: coupled setup -8.9 ps below the target of 0.0 ps
    COUPLING FAIL SS: 4704 tile pins miss their budgets under coupling

Cause
=====

The top's ``faults`` check failed because two own checks fail on the top itself:
``check-flat-extracted`` (the fault ``flat_short_period``) and the coupling check
(a pending row). Flat timing at FF gave 1.7 ps of hold on ``blk_data[3]`` into
``u_block_intake.input_data[3]``, which the top's own timing puts at 14.2 ps. Flat
timing counts the input ports from the mean clock arrival of every register, the
tiles' among them, which comes 12.5 ps earlier at FF than the mean of the top's own
registers. Release 1.3 never showed it, since every port path then carried hold
buffers far past its margin. The routed recovery took those out down to the top's
own floor of 9 ps, and the port paths fell under the flat floor of 5 ps.

Fix
===

The recovery stage gives paths from input ports a plain hold floor of their own,
20 ps: the flat target of 5 ps, the 12.5 ps reference difference and 2 ps for the
reroutes. In run 17's layout 20 port ends lay under 20 ps. Run 18 records the
layout with the fix.

Figures
=======

The figures of run 17 against run 16 are listed below.

======================================  ================  ================
Figure                                  Run 16            Run 17
======================================  ================  ================
Tile setup SS / hold FF, sign-off       +62.6 / +7.3 ps   +42.9 / +7.1 ps
Top setup SS / hold FF, sign-off        +30.4 / +12.3 ps  +44.9 / +9.0 ps
Tile coupled setup SS / hold FF         +27.5 / +5.8 ps   +12.2 / +6.2 ps
Top coupled setup SS / hold FF          -20.1 / +11.9 ps  -8.9 / +6.3 ps
Top static hold FF                      -6.2 ps           +6.4 ps
Tile utilization, routed                64.25 %           63.04 %
Tile power, TT                          16.8 mW           16.0 mW
Top logic power, TT                     18.7 mW           18.3 mW
Engine power, energy                    180.7 mW,         174.6 mW,
                                        1,057.1 nJ        1,021.5 nJ
SLVT share, tile / top                  14.9 / 26.4 %     8.7 / 8.4 %
Top own cells, hold cells               24,686, 1,716     23,098, 621
``axil_clk`` less ``clk``, SS / FF      +37.3 / +29.6 ps  +33.2 / +33.4 ps
Top IR drop                             1.11 %            1.12 %
======================================  ================  ================
