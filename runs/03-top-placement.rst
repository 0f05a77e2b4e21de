=======================
03 Top first placement
=======================

The top was placed with tile views written from a placed tile abstract, since the
routed tile did not exist yet. Its figures are therefore estimates, and the SRAM
model has a typical view only.

The first stitch stopped because the top's 5,325 flops on ``clk`` need 11 chains of
at most 500, and the RTL declared 9 chains for the top. The top was given 12 chains
of its own (11 on ``clk`` and 1 on ``axil_clk``), so it has 108 scan ports.

The spine height was derived from the wire crossings. A trial placement counted the
nets that cross each cut at every SRAM, tile column and channel. The worst cut had
1,334 nets, and with half of the horizontal tracks allowed for them (M2, M4 and M6,
with only M6 over an SRAM), the spine needs 75.9 um, snapped to 77.76 um. At the
final placement the middle SRAM carries 1,383 crossings, half of its tracks, and
the first pair 1,052 (the plan estimated about 830).

The report gave these lines::

    wns setup      -22.2 ps
    tns setup      -39.0 ps
    spine          77.76 um, the placed crossings call for 77.44 um
    congestion     tightest area at 119%, 2% of the die over 100%, routable
    ir drop VDD    1.40 % (8.8 mV), 137.0 mW, pads every 50.4 um
    ir drop VSS    1.46 % (9.2 mV), 137.0 mW, pads every 50.4 um

=========================  ================================
Figure                     Value
=========================  ================================
Die                        409.104 x 272.160 um (1.50)
Channel                    9.936 um
Spine                      77.76 um
Cells (top's own, placed)  29,451
WNS / TNS setup at SS      -22.2 / -39.0 ps
Worst paths                tile scan outputs to their ports
Static IR drop, estimate   1.40 % VDD, 1.46 % VSS (limit 2 %)
=========================  ================================

The worst paths were the scan outputs of the tiles in the second column, because the
tile and the top each budgeted half a period for them. The tile's scan budgets were
then tightened to leave 100 ps for the spine wire (input 520 ps, output 542 ps).
The early IR figure used a placement density of 0.35 and M5 straps every 2.16 um
after a first grid with M5 every 10.8 um read 7 %. Hold was not repaired.
