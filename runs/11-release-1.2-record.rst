==============================================
 11 Release 1.2, recorded sign-off
==============================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
61ef495 beside the locked copy of the limits and testbench. It rebuilt the tile and
the 1.2 top from synthesis to GDS, signed off ``sad_tile`` and ``callao_ime``, and
ran the project's own checks. It took 52 minutes and exited 0, and wrote
``runs/signoff.csv``. The layout equals the one that the working tree's build gave
(the final DEF's SHA-256 is the same, 4af017be...).

The verdicts were::

    PASS  faults       4 of 4 items passed, 21 s
    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  frozen       5 of 5 items passed, 43 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       13 of 13 items passed, 349 s
    SIGNOFF PASS callao_ime: 31 passed; not applicable: antenna, rebuilt, record

The tile's layout figures equal run 09's. Its power came to 16.254 mW against
run 09's 16.306 mW, because its activity comes from the top's workload run, whose
window moved by 5 ns with release 1.1's testbench (the RESULTS reads). The
committed ``runs/signoff.csv`` keeps run 09's rows for the tile, which the 0.3 %
difference lies well within, and takes run 11's rows for the top. The own checks
passed::

    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    XRESET PASS 0 of 5722 samples unknown
    SLVT PASS callao_ime: 9.7 % SLVT cells (2215 of 22909), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50323 flops, 11 loads each checked
    pass  chains         12 of 12, longest 486, 0 too long , 0 on a wrong clock , 0 flops outside, 0 broken
    FLAT PASS SS: setup 20.4 ps, hold 25.1 ps
    FLAT PASS FF: setup 190.0 ps, hold 8.4 ps
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0, 4 reset edges
    BALANCE SS  clk 480.5 ps  axil_clk 496.5 ps  difference +16.0 ps  window 0 to +41.6 ps  inside
    BALANCE FF  clk 275.6 ps  axil_clk 302.3 ps  difference +26.7 ps  window 0 to +41.6 ps  inside

Targets
=======

The goals of ``signoff/callao_ime.toml`` against release 1.1 (run 09, ECO top) are
listed below. The hold buffers come from ``make report-hold``.

===================================  ==============  ==============  ==============
Figure                               Release 1.1     Release 1.2     Bound
===================================  ==============  ==============  ==============
``top_logic_power_mw``               21.5            17.4            at most 19.4
``placed_cells``                     37,712          22,909          at most 31,000
Hold buffers                         2,923           1,054           at most 1,460
``axil_clk_offset_ss_ps``            -273.6          +18.5           0 to 41.6
``axil_clk_offset_ff_ps``            -165.9          +27.2           0 to 41.6
``setup_slack_ns``, SS               +0.0033         +0.0434         at least 0.0048
``hold_slack_ns``, FF                +0.0101         +0.0151         at least 0.008
``engine_power_mw``, SRAMs once      179.6           175.3           recorded
``engine_energy_nj``, SRAMs once     about 1,047     1,025.7         recorded
``power_mw``, sign-off figure        211.6           207.3
Shift setup, SS                      +1.624 ns       +1.794 ns
Static drop, ``VDD``                 1.13 %          1.13 %          at most 2 %
Flat timing, setup SS / hold FF      +6.4, +8.4 ps   +20.4, +8.4 ps
Wire length                          674,587 um      649,483 um
===================================  ==============  ==============  ==============

The offsets are the sign-off's mean arrivals of each clock's registers. The own
check counts every register of each clock, ``make check-clock-balance`` above,
and gives +16.0 ps at SS and +26.7 ps at FF.

Cells and power by class
========================

``make report-cells`` on run 10's release 1.1 build (its 1.0 top and ECO top) and on
this run's top gave the classes below, with the power of the sign-off's table at
TT on the workload.

==================================  ======================  ======================
Class                               Release 1.1, ECO top    Release 1.2
==================================  ======================  ======================
Synthesized flip-flops              5,411, 5.89 mW          5,411, 6.38 mW
Synthesized logic                   10,518, 1.68 mW         10,539, 3.94 mW
Electrical repair                   11,088, 6.50 mW         462, 0.26 mW
Setup class (placer buffers)        6,938, 3.98 mW          4,510, 3.82 mW
Hold buffers                        2,923, 0.21 mW          1,054, 0.12 mW
Clock tree                          553, 3.25 mW            513, 2.88 mW
Port buffers                        258, 0.01 mW            398, 0.03 mW
Other (ties)                        23, 0.00 mW             22, 0.00 mW
Top's own cells                     37,712, 21.52 mW        22,909, 17.43 mW
==================================  ======================  ======================

The electrical repair of release 1.2 holds the 308 repeaters that the tile-net plan
put in (BUFx6f, 0.06 mW) and 154 buffers of the stock repair. The synthesized
gates draw more, because they now drive their own wires where 11,000 buffers drove
them before. The clock tree holds the 16 balancing buffers and the 8 SRAM clock
buffers. The placer buffers are trees of one or two cells on 1,896 nets, and 435
cells of the ``scan_en`` tree; none of their nets was found where a driver or
placement change would serve instead.

The tile-net plan reported (``build/callao_ime/place/place.rpt``)::

    broadcast      M4/M5 at 0.0198 kohm/um and 0.181 fF/um, BUFx6f_ASAP7_75t_R 1.17 kohm
    broadcast      tile result pins 2.19 kohm
    broadcast      2576 nets: 138 kept, 2191 drivers sized, 247 with 308 repeaters, 3 over the aims

Hold buffers by class
=====================

``make report-hold`` (FF, the sign-off's parasitics, ``scan_en`` free as the
layout's repair saw it) gave the figures below. "Called for" is each endpoint's
need plus the repair's 10 ps hold margin, in buffers of the class's mean delay.

============  ==============================  ==============================
Class         Release 1.1: placed, called     Release 1.2: placed, called
              for
============  ==============================  ==============================
Crossing      545, 471                        214, 92
Tile input    20, 1                           23, 3
SRAM input    244, 118                        8, 0
Port input    253, 46                         252, 86
Port output   0, 0                            7, 0
Scan link     1,636, 957                      253, 68
Tile output   0, 0                            1, 0
Internal      225, 2                          296, 2
Total         2,923, about 1,596              1,054, 251
============  ==============================  ==============================

The scan links and the SRAM inputs fell with their causes (chains by clock gate,
SRAMs clocked ahead), and the crossings with the balanced trees. The crossing
paths that keep buffers need, at FF, 61.0 ps on average from ``axil_clk`` into the
core (25 paths) and 113.1 ps on average from ``clk`` into the read data register
(23 paths), from the 48 ps uncertainty, the 5 % derates over both insertion delays
and the flops' hold times (``build/checks/balance/FF.log``). The placed buffers
exceed the called-for count, because the repairs work on the placement and
global-route estimates, which read hold at FF more pessimistic than the extracted
wires.

Clock arrivals
==============

The sign-off's mean register arrivals are listed below.

========  ==================  ==================  ==================
Corner    ``clk``             ``axil_clk``        Offset
========  ==================  ==================  ==================
SS        450.2 ps            468.8 ps            +18.5 ps
TT        327.2 ps            351.6 ps            +24.4 ps
FF        258.9 ps            286.0 ps            +27.2 ps
========  ==================  ==================  ==================

In release 1.1 (run 09) the ``axil_clk`` registers were reached at 129.8, 89.4 and
67.4 ps, so the AXI4-Lite pins now see their registers 339.0 ps later at SS and
218.6 ps later at FF (integration notes, section 2.1). The flow put 16 SLVT BUFx4
at the ``axil_clk`` root; its own estimates were +22.8 and +30.3 ps after the tree
and +23.3 and +29.2 ps on the routed wires.

Worst paths
===========

The sign-off's worst functional paths were::

    setup SS  +43.4 ps  scan_in[27] -> u_tile2 (a tile scan input, half a period of port budget)
    setup SS  +44.8 ps  u_ref_intake.stage1_bias[5] -> u_ref_intake.stage2_high[0][15]
    hold  FF  +15.1 ps  u_merge.minimum_q[17] -> u_merge.capture_q[16]
    hold  FF  +15.7 ps  u_ref_intake.stage2_low[2][3] -> u_ref_intake.stage1_scale[2][3]

Between the clocks the least setup at SS was +87.1 ps (``clk`` into
``u_config.rdata_q[20]``) and the least hold at FF +47.6 ps (``axil_clk`` into
``u_ref_intake.column_weight_q[1]``). Flat timing gave its worst setup from the
tiles' outputs (+20.4 ps) and its worst hold inside a tile (+8.4 ps).

Not checked
===========

* Every figure on a path through an SRAM, and the SRAM power, rest on the SRAM's
  typical-only view and the 4 mW allowance.
* LVS traced the GDS's metal and vias to the cells' pins and extracted no device,
  and the DRC deck judged a sample of windows.
* The hold classes were taken at FF only, in the mode with ``scan_en`` free; the
  sign-off's slack check covers both modes at every corner.
* The sign-off's ``record`` check was not applicable, since this run wrote the
  figures.
* The sign-off analyses no crosstalk delay and no glitch noise. The router's
  coupling-aware timing, run later on this layout (the same final DEF, 4af017be...)
  by ``make report-coupling``, gave -172.6 ps of setup at SS and +4.2 ps of hold at
  FF against +36.2 and +15.2 ps without coupling (run 14; specification, section
  17.8).
