=========================
02 Tile first placement
=========================

``make place-sad_tile`` took the tile from the flow's synthesis through floorplan,
scan flop swap, timing-driven global placement, chain stitching and detailed
placement at SS with the 5 % derates and 25 ps uncertainty.

The outline was derived from the synthesized area:
(4,198.3 um2 + 409.3 um2 for scan flops) x 1.12 for repair and the clock tree
/ 0.62 = 8,323 um2 of core, about 91.2 um a side, snapped to a 93.744 x 95.040 um
die. This is larger than the plan's 81 x 81 um estimate, and the top grows with it.

The report gave these lines::

    wns setup      -14.0 ps
    tns setup      -18.2 ps
    utilization    55.8 %
    cells          28478, 10.4% SLVT
    congestion     tightest area at 85%, 0% of the die over 100%, routable
    unconstrained  0

=======================  ==============
Figure                   Value
=======================  ==============
Cells after placement    28,478
Scan chains              12, 466 to 468 flops
WNS / TNS setup at SS    -14.0 / -18.2 ps
Target WNS at placement  -42 ps, met
Utilization              55.8 %
Floorplan check          pass
Equivalence to RTL       proved
=======================  ==============

Without the derates the same placement reads +23 ps, so the derates are in the
figure. Hold, clock tree and routing are not part of this run.
