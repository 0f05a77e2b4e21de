=======================================
 08 Release 1.0, signed off at release
=======================================

``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release signoff`` ran on a clean
checkout of commit a0bb180, beside the locked copy of the limits. It rebuilt both
levels from synthesis to GDS, signed off each level at the release bars, and ran the
project's own checks. It took 38 minutes and exited 0. Commit a0bb180 is release
1.0. The repository carries no tag for it.

The sign-off command refuses ``--release`` together with ``--record``, so the record
was written by run 07 on the same layout inputs, and this run compared every
recorded figure with it. All 18 figures of each level came out the same as in run 07.

The runs ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       4 of 4 items passed, 20 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels
    PASS  mutants      2 of 2 items passed, 1155 s
    PASS  drc          3 of 3 items passed, 1242 s
    PASS  faults       8 of 8 items passed, 125 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS callao_ime: 31 passed; not applicable: frozen, antenna, rebuilt
    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    XRESET PASS 0 of 5722 samples unknown
    SLVT PASS sad_tile: 10.9 % SLVT cells (3166 of 29095), limit 25 %
    SCAN PASS sad_tile: 12 chains, 5614 flops, 11 loads each checked
    SLVT PASS callao_ime: 17.2 % SLVT cells (6472 of 37599), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50307 flops, 11 loads each checked
    UTILIZATION PASS sad_tile: 62.74 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS: setup 6.6 ps, hold 25.1 ps
    FLAT PASS FF: setup 184.9 ps, hold 8.4 ps

An earlier release run on commit 74fdf65 failed the tile's faults check: its copy of
a fresh build had no checks folder, so the scan check could not open its log and
failed on the clean copy although the shift passed. The check now makes the folder
first (a0bb180). Run 07 had not shown this, because its build already held that
folder.

1 Hand-off views
================

``make handoff readback`` then ran on the same checkout. The hand-off folder holds,
for each level, the GDS, LEF, netlist, Liberty at the slow, typical and fast corners,
SPEF, and SDC files of both modes at each corner, written by the timer from the
routed database, with ``MANIFEST.txt``. The read-back timed each level from the
folder alone, in a session for each mode and corner, and compared each LEF with its
GDS::

    READBACK sad_tile func setup slow 25.6 ps sign-off 30.5 ps difference -4.9 ps
    READBACK sad_tile func hold fast 8.9 ps sign-off 8.4 ps difference +0.6 ps
    READBACK sad_tile shift setup slow 2658.9 ps sign-off 2671.7 ps difference -12.8 ps
    READBACK sad_tile shift hold fast 8.9 ps sign-off 8.4 ps difference +0.6 ps
    READBACK callao_ime func setup slow 8.3 ps sign-off 4.8 ps difference +3.4 ps
    READBACK callao_ime func hold fast 10.3 ps sign-off 10.1 ps difference +0.2 ps
    READBACK callao_ime shift setup slow 1602.1 ps sign-off 1625.5 ps difference -23.4 ps
    READBACK callao_ime shift hold fast 10.3 ps sign-off 10.1 ps difference +0.2 ps
    LAYOUT sad_tile LEF 89.424 x 92.880 um, 629 pins;
      GDS box 89.424 x 92.880 um, boundary 89.424 x 92.880 um, 629 label names in 629 texts
    LAYOUT PASS sad_tile
    LAYOUT callao_ime LEF 391.824 x 270.000 um, 519 pins;
      GDS box 391.824 x 270.000 um, boundary 391.824 x 270.000 um, 519 label names in 527 texts
    LAYOUT PASS callao_ime

``make readback`` exited 0, and the manifest matched its files. The read-back's SPEF
is the flow's extraction, not the sign-off's, which accounts for the setup
differences. Shift-mode differences are printed and not held to a bound.

2 What went unchecked
=====================

The SRAM has a typical view only, so its paths and power are estimates. LVS traces
the metal to the cells' pins and extracts no device, and the DRC deck judged a sample
of windows. The RTL comparison left 19 compare points of the tile and 34 of the top
resting on 20,000 random cycles. The typical-corner SDC files were written but not
read back.

The sign-off analyses no crosstalk delay and no glitch noise, and this run's
layout was not timed with coupling. From release 1.3 the router's coupling-aware
timing is reported beside the sign-off's (run 14; specification, section 17.8).
