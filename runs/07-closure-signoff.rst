====================================================
 07 Tile at 62 %, bump feed and scan_en, signed off
====================================================

``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff`` ran on a clean
checkout of commit 919a2d5. It rebuilt both levels from synthesis to GDS, signed off
each level whole, wrote ``runs/signoff.csv`` and ran the project's own checks. It
took 45 minutes and exited 0. The checkout stood outside the project's own folder,
so the lock check read "nothing compared" in this run. The RTL is unchanged since
run 06.

The runs ended::

    PASS  faults       4 of 4 items passed, 27 s
    SIGNOFF PASS sad_tile: 27 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  faults       8 of 8 items passed, 176 s
    SIGNOFF PASS callao_ime: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, record
    UTILIZATION PASS sad_tile: 62.74 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS: setup 6.6 ps, hold 25.1 ps
    FLAT PASS FF: setup 184.9 ps, hold 8.4 ps

1 Outline
=========

The tile's core is sized from 4,930 um2 of routed cells at 62 %. Its height is
rounded up to the 2.16 um step and its width down to the 0.432 um step, which gives
a die of 89.424 x 92.880 um (8,306 um2 against the goal of 8,710). The routed tile
reads 62.74 %. ``make check-utilization`` holds it to 62.0 % and at most one 2.16 um
step above, and it failed on run 06's tile::

    UTILIZATION FAIL sad_tile: 61.08 % routed, band 62.00 % to 63.44 %

The top follows from four tiles across with 9.936 um channels, the 79.92 um spine and
the 2.16 um margin: 391.824 x 270.000 um, 105,792 um2 against 110,500.

2 Hold buffers
==============

Run 06's tile held 2,222 hold buffers. Each was traced from its sink pin back through
buffers to its source. Two causes gave 99 % of them.

* Scan shift. All 790 buffers between a flop's QN and the next scan input sat on
  links between two leaf nets of the clock tree. A link inside one leaf has no
  unshared clock path and needed none. The chains, stitched by location before the
  tree, crossed leaves at about half their links. The clock tree stage now deals
  whole leaves to the chains, in strips from west to east, each chain up the west
  half of its strip and down the east half. 458 links cross leaves, and 31 of them
  need a buffer. The chains' wire grew from 6.9 mm to 15.7 mm, and setup at the
  clock tree did not suffer once ``scan_en`` left the functional budget (below).
* Tile inputs. The flow held every input to a least delay of 0 ps, the shift mode's,
  while the spine registers drive the same pins in both modes. Run 06's flat timing
  at FF gave 27.8 ps at the earliest data pin of any tile. The data inputs now take
  20 ps in both modes, the scan ports 0 ps.

The hold margin of the tile's repair went from 10 to 5 ps, since run 06 read the same
worst hold alone and flat. The buffers by class are listed below.

========================================  ========  ========
Class                                     Run 06    Run 07
========================================  ========  ========
Scan shift, QN to the next SI             791       31
Scan input port to the first SI           27        25
Data inputs (row, current block, terms)   1,384     599
Inside the tile, functional               20        0
All                                       2,222     655
========================================  ========  ========

A first layout with the new chains failed the workload on the routed netlist: a
buffer on the way to a scan output also drove functional loads and moved with the
chain's end. A buffer now belongs to that way only while it drives nothing else.

3 scan_en and the top's drop
============================

``scan_en`` is free in the shift mode at both levels and timed at 5 ns from its 1.5 ns
budget. The layout flows give it the same bound as six ``clk`` or three ``axil_clk``
cycles. A first top layout counted that bound in ``clk`` cycles into ``axil_clk``
registers and read -3.4 ns of hold there. ``make report-scan-enable`` gave the least
slack on ``scan_en`` paths::

    SCAN_EN sad_tile SS setup slack 2671.7 ps
    SCAN_EN sad_tile FF hold slack 20.7 ps
    SCAN_EN callao_ime SS setup slack 2417.6 ps
    SCAN_EN callao_ime FF hold slack 306.7 ps

The top's sign-off now feeds each rail at 540 (``VDD``) and 420 (``VSS``) points on
its M9 straps under 16 um pads every 50.4 um, written by ``make bumps``. With the
straps of run 06 and the tiles at their own 16.3 mW, that feed dropped 2.05 %. M8 and
M9 straps of each rail every 5.4 um brought it to 1.13 % (``VDD``) and 1.09 %
(``VSS``). With the tile's own 0.16 %, the engine drops 1.29 % against 3 % a rail.

The exceptions, case analyses and allowed items of both levels were read against
their written reasons. Besides the crossing of cost bits 16 to 19, now named bit by
bit, none was wider than its reason: the functional modes' case analysis on
``scan_en``, the layout flows' six-cycle bound on it, the constant AXI4-Lite
responses, the unread AXI4-Lite inputs, the tile's constant cost bits, and the scan
ports inserted in layout with ``scan_en`` held low.

4 Figures
=========

The main figures are compared with run 06 below. Slack is at SS for setup and at FF
for hold.

===============================  ==================  ==================
Figure                           Run 06              Run 07
===============================  ==================  ==================
Tile die                         93.744 x 95.040 um  89.424 x 92.880 um
Tile die area                    8,909 um2           8,306 um2
Tile utilization                 61.08 %             62.74 %
Tile cells placed                32,004              29,095
Tile hold buffers                2,222               655
Tile setup, hold                 +15.9, +10.6 ps     +30.5, +8.4 ps
Top die                          409.104 x 274.320   391.824 x 270.000
Top die area                     112,225 um2         105,792 um2
Top setup, hold                  +22.2, +12.4 ps     +4.8, +10.1 ps
Between clk and axil_clk         +20, +60 ps         +9.2, +90.0 ps
scan_en, shift mode              not timed           +2,417.6, +20.7 ps
Static drop, tile                0.20 %              0.16 %
Static drop, top                 1.05 % (M9 pins)    1.13 % (bumps)
Power, tile and top, TT          16.4, 212.7 mW      16.3, 211.6 mW
Flat timing                      +11.9, +10.6 ps     +6.6, +8.4 ps
SLVT share, tile and top         12.9 %, 8.6 %       10.9 %, 17.2 %
===============================  ==================  ==================

The run 06 SLVT shares counted the placed netlists and run 07's the routed ones. The
clock pair figures come from ``make report-clock-pair``, the least over both
directions and modes.

The comparison of each routed netlist with the RTL left 19 of 16,889 compare points
in the tile and 34 of 21,689 at the top resting on 20,000 random cycles instead of a
proof, as the sign-off noted.

Not shown by this run: the lock comparison (the checkout had no locked copy beside
it), the SRAM's paths and power beyond its typical view, device-level LVS, and DRC
outside the deck's sample of windows. The top's setup margin of 4.8 ps is the
smallest of the run. The narrower top left 226 tracks over capacity on 206 gcell
edges after global routing (none in run 06), which detailed routing cleared with no
violation.

The sign-off analyses no crosstalk delay and no glitch noise, and this run's
layout was not timed with coupling. From release 1.3 the router's coupling-aware
timing is reported beside the sign-off's (run 14; specification, section 17.8).
