==============================================
 09 Release 1.1 ECO, recorded sign-off
==============================================

``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff`` ran on a clean
checkout of commit f5f8abb beside the locked copy of the limits and RTL. It rebuilt
the tile and the 1.0 top from synthesis to GDS, applied the RESULTS change of
``eco/`` to a copy of the sources, synthesized it, ran the ECO stage on the routed
1.0 top, and signed off ``sad_tile``, ``callao_ime`` (release 1.0) and
``callao_ime-eco1`` (release 1.1). It then ran the project's own checks on both
tops. It took 63 minutes and exited 0, and wrote ``runs/signoff.csv``.

The verdicts were::

    PASS  faults       4 of 4 items passed, 23 s
    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  faults       8 of 8 items passed, 112 s
    SIGNOFF PASS callao_ime: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  frozen       7 of 7 items passed, 75 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 131 s
    SIGNOFF PASS callao_ime-eco1: 31 passed; not applicable: antenna, rebuilt, record

The tile's and the 1.0 top's recorded figures equal run 07's, so release 1.0 was
rebuilt exactly. The own checks passed on both tops (1.0 first, then the ECO)::

    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    XRESET PASS 0 of 5722 samples unknown
    SLVT PASS callao_ime: 17.2 % SLVT cells (6472 of 37599), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50307 flops, 11 loads each checked
    FLAT PASS SS: setup 6.6 ps, hold 25.1 ps
    FLAT PASS FF: setup 184.9 ps, hold 8.4 ps
    SLVT PASS callao_ime: 17.2 % SLVT cells (6485 of 37712), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50323 flops, 11 loads each checked
    floorplan check: all met
    FLAT PASS SS: setup 6.4 ps, hold 25.1 ps
    FLAT PASS FF: setup 178.1 ps, hold 8.4 ps
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0, 4 reset edges

The ECO stage
=============

The stage reported the lines below (``build/callao_ime_eco1/eco/eco.rpt``). The
first route of the changed nets read -27.8 ps of setup at SS, on the counter's
carry from ``res_ready``, and the second repair on the routed wires, limited to the
changed nets, brought it to +5.7 ps::

    reset          net47643, a true copy of u_reset.reset_merge$_DFF_P_
    clock leaf     clknet_leaf_26_clk, 29 sinks before
    clock leaf     clknet_leaf_27_clk, 31 sinks before
    scan           chain 106, 491 flops, 118.6 um of link added
    cells added    113
    cells resized  0
    cells moved    0
    cells removed  0 (fill not counted)
    nets rerouted  147
    router drc     0 markers

The sign-off's ``[frozen]`` comparison gave the figures below. It counts 316 nets
rerouted against the stage's 147, because the router also moved wires of nets next
to the changed ones.

==================  =======  ===============
Figure              Value    Goal
==================  =======  ===============
``cells_added``     113      at most 400
``cells_removed``   0
``cells_resized``   0        recorded
``cells_moved``     0        recorded
``nets_rerouted``   316      recorded
==================  =======  ===============

Of the 113 cells, 75 are the counter's own (16 scan flops), 20 are the transfer
gate, the word 3 decode and the 16 read terms, and 18 are buffers of the repair.

Against release 1.0
===================

The ECO top is compared with the 1.0 top of the same run below. Slack is at SS for
setup and at FF for hold, functional mode unless named.

==============================  ======================  ======================
Figure                          1.0 (callao_ime)        1.1 (ECO)
==============================  ======================  ======================
Setup, SS                       +4.8 ps                 +3.3 ps
Hold, FF                        +10.1 ps                +10.1 ps
Setup, FF                       +188.8 ps               +180.6 ps
Setup, shift, SS                +1,625.5 ps             +1,624.0 ps
Flat timing, setup / hold       +6.6 / +8.4 ps          +6.4 / +8.4 ps
Static drop, VDD                1.13 %                  1.13 %
Power, TT                       211.6 mW                211.6 mW
Top cells, synthesized          16,012                  16,522 (patched RTL)
Cell area of the top            4,892.8 um2             4,906.8 um2
Wire length                     674,587 um              675,757 um
Mutants, all / control          29 of 30 / 20 of 20     29 of 30 / 20 of 20
==============================  ======================  ======================

The worst setup paths at SS of each top are listed below. The ECO touched none of
the 1.0 paths, and the new paths are the counter's from ``res_ready`` (+13.5 ps).
The 1.0 paths lost 1.0 to 2.9 ps, because the rerouted nets pass beside their wires.
That is within the record's tolerance of 2 % of the period (16.7 ps), and
sign-off's record check compares the ECO with its own row from this run on.

=====================================================  ========  ========
Path                                                   1.0       1.1
=====================================================  ========  ========
``ref_valid`` to ``u_ref_intake.row_q[2]``             +4.8      +3.3
``u_config.weight_q[8]`` to ``stage1_bias[3]``         +9.2      +6.3
``u_config.weight_q[3]`` to ``stage1_scale[2][3]``     +11.2     +9.0
``u_config.weight_q[18]`` to ``stage1_bias[0]``        +13.5     +12.5
``res_ready`` to ``u_result_count.count_q[15]``        n/a       +13.5
``column_q[0]`` to ``u_config.rdata_q[20]``            +76.1     +67.2
=====================================================  ========  ========

The five worst hold paths at FF are the same in both tops, the worst +10.1 ps.

Unchecked
=========

The bench of the ECO was not run on its netlists, since the sign-off's checks are
RTL, equivalence and RTL comparison. The ECO's RTL comparison rests on 20,000 random
cycles at 35 of 21,737 compare points, as the 1.0 top's does at 34. ASAP7 has no
antenna rules or LVS deck, and the DRC deck ran on 216 of the top's 1,080 windows.
Every SRAM path and the SRAM power remain estimates, as in release 1.0.

The sign-off analyses no crosstalk delay and no glitch noise, and this run's
layout was not timed with coupling. From release 1.3 the router's coupling-aware
timing is reported beside the sign-off's (run 14; specification, section 17.8).
