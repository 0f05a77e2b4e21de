==============================================
 18 Release 1.4 layout, recorded sign-off
==============================================

``make THREADS=14 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
c0127a2 beside the locked copy of the limits and testbench, with an empty build
folder, and ran to its end, the project's own checks included. It wrote
``runs/signoff.csv``. Its final DEFs equal those of the working build (tile
7d6f26c1..., top 329291cf...).

The verdicts were::

    PASS  drc          3 of 3 items passed, 336 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 59 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 950 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    OPEN  faults       14 of 15 items passed, 226 s
    SIGNOFF OPEN callao_ime (not signed off): 30 passed; open: faults; not applicable: antenna, rebuilt, record

The top's ``faults`` check is open on ``coupling_slowest_flavour`` alone: the top's
coupling check fails on the top itself, so its planted fault cannot be shown (a
pending row). The own checks of ``make checks`` gave::

    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    XRESET PASS 0 of 5722 samples unknown
    SLVT PASS sad_tile: 8.7 % SLVT cells (2577 of 29499), limit 25 %
    SLVT PASS callao_ime: 8.4 % SLVT cells (1933 of 23118), limit 25 %
    SCAN PASS sad_tile: 12 chains, 5614 flops
    SCAN PASS callao_ime: 108 chains, 50323 flops
    UTILIZATION PASS sad_tile: 63.04 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS: setup 42.9 ps, hold 19.3 ps
    FLAT PASS FF: setup 201.6 ps, hold 7.1 ps
    FLAT COUPLED FAIL SS: negative coupled slack, setup -48.4 ps, hold 0.7 ps
    FLAT COUPLED FAIL FF: negative coupled slack, setup 146.3 ps, hold -3.8 ps
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0
    BALANCE SS  clk 463.1 ps  axil_clk 494.9 ps  difference +31.8 ps  inside
    BALANCE FF  clk 265.9 ps  axil_clk 299.5 ps  difference +33.6 ps  inside
    SPARES PASS sad_tile: 33 clusters in 7 regions, 264 gates, 33 flops
    SPARES PASS callao_ime: 63 clusters in 16 regions, 630 gates, 126 flops
    COUPLING PASS sad_tile: setup at SS and hold at FF meet 0 and 5 ps
    COUPLING SS setup: plain 46.3 ps, coupled -8.9 ps, static -4.8 ps (callao_ime)
    COUPLING FF hold: plain 9.3 ps, coupled 6.3 ps, static 6.4 ps (callao_ime)
    COUPLING FAIL SS: coupled setup -8.9 ps below the target of 0.0 ps
    COUPLING FAIL SS: 4704 tile pins miss their budgets under coupling

Figures
=======

The targets of release 1.4 against release 1.3 (run 14) and run 16 are listed in
specification section 18.5. The main changes against run 16 are listed below.

======================================  ================  ================
Figure                                  Run 16            Run 18
======================================  ================  ================
Tile setup SS / hold FF, sign-off       +62.6 / +7.3 ps   +42.9 / +7.1 ps
Top setup SS / hold FF, sign-off        +30.4 / +12.3 ps  +44.9 / +9.0 ps
Flat setup SS / hold FF                 +42.5 / +7.3 ps   +42.9 / +7.1 ps
Tile coupled setup SS / hold FF         +27.5 / +5.8 ps   +12.2 / +6.2 ps
Top coupled setup SS / hold FF          -20.1 / +11.9 ps  -8.9 / +6.3 ps
Top static hold FF                      -6.2 ps           +6.4 ps
Coupled flat setup SS / hold FF         not recorded      -48.4 / -3.8 ps
Tile utilization, routed                64.25 %           63.04 %
Tile power, TT                          16.8 mW           16.0 mW
Top logic power, TT                     18.7 mW           18.3 mW
Engine power, energy                    180.7 mW,         174.6 mW,
                                        1,057.1 nJ        1,021.5 nJ
SLVT share, tile / top                  14.9 / 26.4 %     8.7 / 8.4 %
Top own cells, hold cells               24,686, 1,716     23,118, 641
Tile hold cells                         1,018             543
``axil_clk`` less ``clk``, SS / FF      +37.3 / +29.6 ps  +33.2 / +33.4 ps
IR drop, tile / top                     0.16 / 1.11 %     0.18 / 1.12 %
Top M7 over the tiles                   not measured      3,251 um
======================================  ================  ================

The recovery stage's reports give, for the top: 704 hold buffers taken out, 4,437
cells swapped from SLVT to LVT, 89 buffers for hold with the couplings left out and
20 for hold on paths from input ports. For the tile: 41 hold buffers taken out, the
cells made smaller where coupled setup allowed (utilization 63.34 to 63.04 % on that
step) and 1,479 cells swapped to LVT. The tile's delay cells and the padding of
missed ends alone had taken its hold cells from 1,018 to 584.

Failing ends
============

The top's coupling check classes the misses by unit and net class (SS)::

    COUPLING SS failing setup: tile scan_in, scan link, count 3, worst -8.9 ps
    COUPLING SS failing setup: u_merge, other, count 1, worst -0.1 ps
    COUPLING SS failing input budget: tile cfg_bits_x, broadcast, count 640, worst 603.9 ps
    COUPLING SS failing input budget: tile row_wgt, broadcast, count 1472, worst 564.7 ps
    COUPLING SS failing input budget: tile row_raw, broadcast, count 1472, worst 531.6 ps
    COUPLING SS failing output budget: tile best_valid, result, count 8, worst 574.3 ps
    COUPLING SS failing output budget: tile best_dy, result, count 34, worst 485.8 ps

The worst coupled flat setup path runs from ``u_tile1/u_store.g_row[5].stored[8]``
to ``scan_out[17]``, and the worst coupled flat hold path from ``scan_in[103]`` to
``u_merge.context_mvx[0][5]``.

Hand-off
========

``make handoff``, ``make readback`` and ``make readback-fault`` ran on the same
checkout after the sign-off. The hand-off holds 31 files of release 1.4, the SPEF of
each level with its couplings. The read-back of the hand-off gave::

    READBACK sad_tile   func  setup slow        40.3 ps  sign-off     42.9 ps  difference   -2.6 ps
    READBACK sad_tile   func  hold  fast         7.4 ps  sign-off      7.1 ps  difference   +0.3 ps
    READBACK callao_ime func  setup slow        46.2 ps  sign-off     44.9 ps  difference   +1.3 ps
    READBACK callao_ime func  hold  fast         9.3 ps  sign-off      9.0 ps  difference   +0.3 ps
    LAYOUT PASS sad_tile
    LAYOUT PASS callao_ime

and ``make readback-fault`` saw its planted faults fail (``FAULT SEEN``).

A release run was started on the same commit and stopped after the tile's sign-off
failed its ``record`` check: that commit's ``runs/signoff.csv`` still held run 16's
record, against which the tile's setup (+42.9 against +62.6 ps) and power (16.0
against 16.8 mW) moved more than the allowed share. Run 18's record is committed
after it (d5038c5), and run 19 is the release run made from a later commit.

Unchecked and open
==================

* ``make report-coupling-spice`` was not run on this layout; its figures in
  specification section 18.7 are from run 16's layouts.
* The top's coupled setup, the tile-pin budgets and coupled flat timing stay open
  in ``signoff/pending`` (specification, section 18.6).
* Glitch noise, and coupling between the top's wires and a tile's wires below them.
