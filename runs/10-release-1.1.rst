=======================================
 10 Release 1.1, signed off at release
=======================================

``make THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release signoff`` ran on a clean
checkout of commit 3d0ba9f beside the locked copy of the limits and RTL. It rebuilt
the tile and the 1.0 top from synthesis to GDS, ran the ECO of release 1.1 on the
routed 1.0 top, signed off ``sad_tile``, ``callao_ime`` and ``callao_ime-eco1`` at
the release bars, and ran the project's own checks on both tops. It took 71 minutes
and exited 0. Commit 3d0ba9f is release 1.1. The repository carries no tag for it.

The record was written by run 09 on the same inputs, and this run compared every
recorded figure with it. Every figure of the three configurations came out the same
as in run 09 but the bench's simulation time, the ECO's among them (113 cells
added, 316 nets rerouted, +3.3 ps of setup at SS, +10.1 ps of hold at FF). The runs
ended::

    PASS  faults       4 of 4 items passed, 25 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       8 of 8 items passed, 141 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS callao_ime: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  goals        3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  faults       10 of 10 items passed, 204 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS callao_ime-eco1: 32 passed; not applicable: antenna, rebuilt

The own checks gave the same lines as in run 09 on both tops, among them::

    FLAT PASS SS: setup 6.4 ps, hold 25.1 ps
    FLAT PASS FF: setup 178.1 ps, hold 8.4 ps
    SCAN PASS callao_ime: 108 chains, 50323 flops, 11 loads each checked
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0, 4 reset edges

Hand-off and read-back
======================

``make handoff`` then collected release 1.1's views on the same checkout: the tile
from its own build and the ECO top under the name ``callao_ime``, with GDS, LEF,
netlist, Liberty at the slow, typical and fast corners, SPEF, and SDC by mode and
corner, listed in ``MANIFEST.txt``. The first ``make readback`` stopped with a shell
syntax error, because make took the ``#`` of the pair split in the read-back loop
for a comment. With that line escaped (commit ae98015; the hand-off files are the
same), it exited 0 and printed::

    READBACK callao_ime func  setup slow         5.6 ps  sign-off      3.3 ps  difference   +2.2 ps
    READBACK callao_ime func  setup typical    121.1 ps
    READBACK callao_ime func  hold  typical     19.3 ps
    READBACK callao_ime func  hold  fast        10.3 ps  sign-off     10.1 ps  difference   +0.2 ps
    READBACK callao_ime shift setup slow      1602.2 ps  sign-off   1624.0 ps  difference  -21.8 ps
    READBACK callao_ime shift hold  fast        10.3 ps  sign-off     10.1 ps  difference   +0.2 ps
    READBACK sad_tile   func  setup slow        25.6 ps  sign-off     30.5 ps  difference   -4.9 ps
    READBACK sad_tile   func  hold  fast         8.9 ps  sign-off      8.4 ps  difference   +0.6 ps
    LAYOUT PASS sad_tile
    LAYOUT PASS callao_ime

``make readback-fault`` exited 0 on the same folder: the shorter clock, the wider
LEF and the missing pin each failed the read-back. The typical-corner files were
read back for the first time in this run. Sign-off
times no typical corner, so they are held to a positive slack alone: setup +121.1 ps
and hold +19.3 ps at the top, +132.4 ps and +15.7 ps in the tile. The shift mode's
differences are printed and not held to the 20 ps tolerance, as before.

Unchecked
=========

As in run 09: no LVS device extraction and sampled DRC windows on ASAP7, the SRAM
paths and power are estimates, the ECO's bench did not run on its netlists, and the
imbalance of the two clocks' arrivals stays open (specification, section 15.5).

The sign-off analyses no crosstalk delay and no glitch noise, and this run's
layout was not timed with coupling. From release 1.3 the router's coupling-aware
timing is reported beside the sign-off's (run 14; specification, section 17.8).
