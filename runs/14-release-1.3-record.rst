==============================================
 14 Release 1.3, recorded sign-off
==============================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
505a38c beside the locked copy of the limits and testbench, with an empty build
folder. It rebuilt both levels with their spares from synthesis to GDS, signed off
``sad_tile`` and ``callao_ime``, and ran the project's own checks. It took
46 minutes and exited 0, and wrote ``runs/signoff.csv``. The layout equals run
13's (the top's final DEF has the same SHA-256, 7ee50e9b...).

The verdicts were::

    PASS  frozen       4 of 4 items passed, 45 s
    PASS  slack        30 of 30 items passed, 82 s
    PASS  drc          3 of 3 items passed, 550 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 24 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    PASS  frozen       5 of 5 items passed, 71 s
    PASS  slack        36 of 36 items passed, 87 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       14 of 14 items passed, 263 s
    SIGNOFF PASS callao_ime: 31 passed; not applicable: antenna, rebuilt, record

The own checks passed::

    BALANCE FF  clk 272.9 ps  axil_clk 302.1 ps  difference +29.2 ps  window 0 to +41.6 ps  inside
    BALANCE PASS
    BALANCE SS  clk 472.8 ps  axil_clk 500.4 ps  difference +27.5 ps  window 0 to +41.6 ps  inside
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0, 4 reset edges, every value checked
    FLAT PASS FF: setup 194.3 ps, hold 7.8 ps
    FLAT PASS SS: setup 33.0 ps, hold 24.3 ps
    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    SCAN PASS callao_ime: 108 chains, 50323 flops, 11 loads each checked in every flop and at scan_out
    SCAN PASS sad_tile: 12 chains, 5614 flops, 11 loads each checked in every flop and at scan_out
    SLVT PASS callao_ime: 7.6 % SLVT cells (1773 of 23189), limit 25 %
    SLVT PASS sad_tile: 10.0 % SLVT cells (2944 of 29480), limit 25 %
    SPARES PASS callao_ime: 63 clusters in 15 regions, 630 gates, 126 flops, 13 clock gates, 126 ties, 0 used; each of 20178 cells has 16 gates and 4 flops within 30 um
    SPARES PASS sad_tile: 30 clusters in 7 regions, 240 gates, 30 flops, 2 clock gates, 60 ties, 0 used; each of 26782 cells has 8 gates and 1 flop within 15 um, 16 gates and 2 flops within 30 um
    UTILIZATION PASS sad_tile: 63.16 % routed, band 62.00 % to 63.48 %
    XRESET PASS 0 of 5722 samples unknown

Targets
=======

The goals of both configurations and the own checks' figures against release 1.2
(run 11) are listed below. Hold buffers come from ``make report-cells``, the
coupled figures from ``make report-coupling``.

======================================  ================  ================  ==================
Figure                                  Release 1.2       Release 1.3       Bound
======================================  ================  ================  ==================
Tile ``setup_slack_ns``, SS             +0.0305           +0.0331           at least 0.020
Tile ``hold_slack_ns``, FF              +0.0084           +0.0077           at least 0.005
Tile ``power_mw``, TT                   16.3              15.9              at most 16.6
Tile utilization, routed                62.74 %           63.16 %           62.00 to 63.48 %
Top ``setup_slack_ns``, SS              +0.0434           +0.0346           at least 0.030
Top ``hold_slack_ns``, FF               +0.0151           +0.0119           at least 0.008
``top_logic_power_mw``                  17.4              17.4              at most 18.0
``placed_cells``                        22,909            23,189            at most 24,500
Hold buffers of the top                 1,054             737               at most 1,160
``axil_clk_offset_ss_ps``               +18.5             +29.0             0 to 41.6
``axil_clk_offset_ff_ps``               +27.2             +29.3             0 to 41.6
Flat timing, setup SS, hold FF          +20.4, +8.4 ps    +33.0, +7.8 ps    +10.0, +5.0 ps
``engine_power_mw``, SRAMs once         175.3             172.7             recorded
``engine_energy_nj``, SRAMs once        1,025.7           1,010.5           recorded
``power_mw``, top sign-off figure       207.3             204.7
Static drop, tile / top ``VDD``         0.16 / 1.13 %     0.16 / 1.11 %     1 / 2 %
Shift setup, tile / top                 +2.672 / +1.794   +2.547 / +1.836
                                        ns                ns
Wire length, tile / top                 172,361 /         173,111 /
                                        649,483 um        651,193 um
Coupled setup SS, hold FF of the top    -172.6, +4.2 ps   -160.3, +10.3 ps  reported
======================================  ================  ================  ==================

Release 1.2's coupled figures are run 12's layout, timed on this machine by the same
report. Every target is met but the coupled setup, which is open in
``signoff/pending``.

Spares
======

``make check-spares`` on this run's final layouts gave the figures below, and every
unused spare had its inputs tied, its outputs open and no pin on a clock tree or a
chain (most inputs on one tie: 16 in the tile, 17 at the top)::

    SPARES PASS sad_tile: 30 clusters in 7 regions, 240 gates, 30 flops, 2 clock gates, 60 ties, 0 used; each of 26782 cells has 8 gates and 1 flop within 15 um, 16 gates and 2 flops within 30 um
    SPARES PASS callao_ime: 63 clusters in 15 regions, 630 gates, 126 flops, 13 clock gates, 126 ties, 0 used; each of 20178 cells has 16 gates and 4 flops within 30 um

======  ========  ================================================================
Level   Clusters  Regions
======  ========  ================================================================
Tile    30        ``sad`` 19, ``rate`` 5, ``store`` 2, ``control`` 1 (and 2 clock
                  gates), ``minimum`` 1, ``result`` 1, ``intake`` 1
Top     63        ``ref`` 9, ``block`` 9, ``feeder0`` 9, ``feeder3`` 8, ``west`` 5,
                  ``window`` 5, ``feeder`` 4, ``feeder2`` 4, ``east`` 2, ``feeder1``
                  2, ``merge`` 2, ``config`` 1, ``count`` 1, ``reset`` 1,
                  ``sequencer`` 1, one clock gate in each of the 13 units
======  ========  ================================================================

The least found within reach was exactly the design case in the tile (8 gates and 1
flop at 15 um, 16 and 2 at 30 um) and 20 gates and 4 flops at 30 um at the top. Spare
flops lie 0.2 to 2.9 um of wire from a gated leaf in the tile and 5.1 to 81.5 um from
its only ungated leaf. The planted fault and the used spare were run on this layout
once::

    FAULT SEEN check-spares-sad_tile-fault: the check failed on the planted fault
    FAULT SEEN check-spares-callao_ime-fault: the check failed on the planted fault
    SPARES FAIL sad_tile: untied input spare_control_00_aoi22/A1 on net _20995_, driven by _44134_/Y
    SPARES FAIL sad_tile: connected output spare_control_00_aoi22/Y on net spare_control_00_aoi22_y with 1 other pin
    SPARES USED PASS check-spares-sad_tile-used: passed with spare_control_00_aoi22 listed and failed without it
    SPARES USED PASS check-spares-callao_ime-used: passed with spare_block_01_aoi22 listed and failed without it

The sign-off's own planted fault ``spares_region_removed`` of each level is counted
in its ``faults`` check above. The scan check counted 30 spare flops of the tile and
126 of the top outside the chains.

Slack against one spare gate
============================

``make report-spare-slack`` with this run's sign-off parasitics took 51.3 ps at SS
and 19.7 ps at FF as one spare gate with its 15 um of wire
(specification, section 17.7)::

    SPARE PASS sad_tile: 11348 endpoints, 118 under 51.3 ps of setup at SS, 390 under 19.7 ps of hold at FF
    SPARE PASS callao_ime: 16160 endpoints, 95 under 51.3 ps of setup at SS, 147 under 19.7 ps of hold at FF

The tile's endpoints under the setup figure are 28 ``cost`` and 33 ``row_sum``
registers of the columns, 21 of ``u_rate.rate_x`` and 36 of ``u_minimum.t4_sad``;
the top's are 54 in ``merge``, 28 in ``window``, 9 in ``count`` and 4 in ``ref``.
Taking the tile's ungated leaf for a flop among gated ones costs at most 6.2 ps of
setup at SS and 4.5 ps of hold at FF, by the mean arrivals.

Coupling-aware timing
=====================

The sign-off analyses no crosstalk delay and no glitch noise. ``make report-coupling``
on this run's top gave::

    COUPLING SS setup: plain 33.0 ps, coupled -160.3 ps, static -40.3 ps, target 30.0 ps, negative
    COUPLING SS setup endpoints under target: plain 0, coupled 3009
    COUPLING FF hold: plain 12.7 ps, coupled 10.3 ps, static -9.3 ps, target 8.0 ps, met
    COUPLING FF hold endpoints under target: plain 0, coupled 0

Plain is the router's timing on its own extraction, 1.6 ps under the sign-off's
+34.6 ps. The route stage put 26 BUFx4 before the endpoints whose coupled hold at
FF was under 10 ps (``coupled hold   26 endpoints under 10.0 ps at the fast
corner`` in ``build/callao_ime/route/route.rpt``), and none was left. The nets that
coupling moves most at SS are the broadcast nets from the feeder copies to the tiles
(14 of the 20 largest), as on release 1.2. ``make report-coupling-spice`` on run
12's layout puts the push at 0.6 to 0.7 of the router's figure on two of the worst
nets (specification, section 17.8).

Worst paths
===========

The sign-off's worst functional paths were::

    tile setup SS  +33.1 ps  g_column[4].u_column.g_sum[0].u_sum.acc_carry[0] -> g_column[4].u_column.cost[14]
    tile hold  FF   +7.7 ps  u_store.cur_row[304] -> u_store.cur_row[305]
    top  setup SS  +34.6 ps  res_ready -> u_merge.head_data[41]
    top  hold  FF  +11.9 ps  u_merge.context_mvy[0][11] -> u_feeder.gen_copy[2].raw_q[111]

Cells by class
==============

``make report-cells`` on the top gave these classes, with the sign-off's power at
TT on the workload.

==================================  ======================  ======================
Class                               Release 1.2 (run 11)    Release 1.3
==================================  ======================  ======================
Synthesized flip-flops              5,411, 6.38 mW          5,411, 6.37 mW
Synthesized logic                   10,539, 3.94 mW         10,189, 3.82 mW
Electrical repair                   462, 0.26 mW            463, 0.21 mW
Setup class (placer buffers)        4,510, 3.82 mW          4,553, 3.90 mW
Hold buffers                        1,054, 0.12 mW          737, 0.06 mW
Clock tree                          513, 2.88 mW            517, 3.02 mW
Port buffers                        398, 0.03 mW            402, 0.04 mW
Spare cells                         none                    895, 0.00 mW
Other (ties)                        22, 0.00 mW             22, 0.00 mW
Top's own cells                     22,909, 17.43 mW        23,189, 17.42 mW
==================================  ======================  ======================

``make report-hold`` classed the layout's 711 hold buffers (the 26 coupled-hold
buffers apart): 190 on crossings, 197 on port inputs, 137 on scan links, 52 before
SRAM inputs, 24 on port outputs, 2 on tile outputs and 109 internal.

Not checked
===========

* The sign-off analyses no crosstalk delay and no glitch noise. The router's
  coupling-aware timing above stands in, and its setup at SS is open.
* Every figure on a path through an SRAM, and the SRAM power, rest on the SRAM's
  typical-only view and the 4 mW allowance.
* LVS traced the GDS's metal and vias to the cells' pins and extracted no device,
  and the DRC deck judged a sample of windows.
* No metal-only change was made, so the clock rule of a used spare flop, its
  reset and its place in a chain rest on the figures above, not on a simulation.
* The sign-off's ``record`` check was not applicable, since this run wrote the
  figures.
