=============================
05 Tile routing and sign-off
=============================

The tile was taken from placement through the clock tree, routing, finish, GDS and
views (``make gds-sad_tile views-sad_tile``), then signed off whole with
``signoff run signoff/sad_tile.toml --record`` at commit a99bc05.

A first whole run on an earlier layout failed ten checks. Six of them failed only
because the tile's bench, which runs the top around the tile, could not find the SRAM
model (no ``[[macro]]`` entry). The other causes and fixes were these.

* ``structure``: ``best_cost[19:16]`` are constant. No input can form a cost of 2^16,
  so the saturation to 20 bits never acts. The bits are listed as allowed constants
  with that reason.
* ``slack``: hold in shift mode missed by 5.8 ps at FF on 239 input paths, because
  shift mode gives inputs a least delay of 0 ps against 20 ps in ``func``. Hold repair
  now times inputs at 0 ps.
* ``electrical``: 82 inputs met logic without a buffer. The clock tree stage now puts a
  protected buffer on each bare input.
* ``mutants``: the tile's bench list lacked the sweep runs. It now runs every run of
  the top's bench.

The stage reports gave these lines::

    global     slow   setup wns    -19.5 ps
    repaired   slow   setup wns      3.2 ps
    final      slow   setup wns      6.7 ps
    final      fast   hold  wns     11.1 ps
    overflow       none
    drc            0 markers

The whole run then ended::

    PASS  slack        30 of 30 items passed, 368 s
    PASS  drc          3 of 3 items passed, 661 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 803 s
    SIGNOFF PASS sad_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The main figures are compared below.

==============================  ================  ================
Figure                          First whole run   Second
==============================  ================  ================
Setup slack, SS                 +16.5 ps          +15.9 ps
Hold slack, worst corner        -5.8 ps (shift)   +10.6 ps (FF)
Clock skew / slew               n/a               15 ps / 25 ps
Cells placed                    32,004            32,004
Utilization                     61.1 %            61.1 %
Static IR drop                  not run           0.20 % (1 % limit)
Power, workload                 not run           16.4 mW
Mutants, all / control          not run           29 of 30 / 18 of 20
Verdict                         FAIL (10 checks)  PASS
==============================  ================  ================

Notes from the run that limit what it shows: ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins and no device was extracted; the DRC
deck ran on 36 of the die's 100 windows; one set of RC rules serves the slow and
the fast corner; 17 of 16,889 equivalence points rest on random cycles; the
activity comes from a run without cell delays. The clock tree has 600 buffers and
about 2,200 hold buffers were added, most of the growth from 30,211 to 32,004 cells.

The sign-off analyses no crosstalk delay and no glitch noise, and this run's
layout was not timed with coupling. From release 1.3 the router's coupling-aware
timing is reported beside the sign-off's (run 14; specification, section 17.8).
