==============================================
 15 Release 1.3 at the release bars
==============================================

``make THREADS=8 signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
01d9f9b beside the locked copy of the limits and testbench, with an empty build
folder. It rebuilt both levels with their spares from synthesis to GDS, signed off
``sad_tile`` and ``callao_ime`` at the release bars, with nothing open, and ran the
project's own checks. It took 48 minutes and exited 0. Both final DEFs equal run
14's (SHA-256 34829c66... for the tile, 7ee50e9b... for the top), and the record
check held every main figure to run 14's rows.

The verdicts were::

    PASS  frozen       4 of 4 items passed, 55 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 22 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  frozen       5 of 5 items passed, 69 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       14 of 14 items passed, 281 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS callao_ime: 32 passed; not applicable: antenna, rebuilt

The own checks passed as in run 14::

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

The only row of ``signoff/pending`` has a key of the project's own
(``crosstalk:callao_ime_setup_ss``), which the sign-off leaves out of its verdict.

Figures
=======

The layout is run 14's, so its figures, spares, slack report, coupling-aware
timing, worst paths, cells and hold buffers by class are those of run record 14.
The scan chains of this run hold 447 to 478 flops in the tile and 481 to 486 in the
top's own eleven ``clk`` chains, with 70 on ``axil_clk``.

Hand-off and read-back
======================

``make handoff`` collected the views of release 1.3 (``release 1.3: sad_tile from
build/sad_tile callao_ime from build/callao_ime`` in the manifest), with each level's
list of spares. ``make readback`` then read the folder as chip integration would,
with no failure::

    READBACK sad_tile   func  setup slow        27.9 ps  sign-off     33.1 ps  difference   -5.2 ps
    READBACK sad_tile   func  hold  fast         7.9 ps  sign-off      7.7 ps  difference   +0.1 ps
    READBACK sad_tile   shift setup slow      2528.9 ps  sign-off   2547.2 ps  difference  -18.3 ps
    READBACK sad_tile   shift hold  fast         7.9 ps  sign-off      7.7 ps  difference   +0.1 ps
    READBACK callao_ime func  setup slow        33.2 ps  sign-off     34.6 ps  difference   -1.4 ps
    READBACK callao_ime func  hold  typical     18.4 ps
    READBACK callao_ime func  hold  fast        12.6 ps  sign-off     11.9 ps  difference   +0.8 ps
    READBACK callao_ime shift setup slow      1816.9 ps  sign-off   1836.0 ps  difference  -19.1 ps
    READBACK callao_ime shift hold  fast        12.6 ps  sign-off     11.9 ps  difference   +0.8 ps
    LAYOUT sad_tile   LEF 89.424 x 92.880 um, 629 pins; GDS box 89.424 x 92.880 um, boundary 89.424 x 92.880 um, 629 label names in 629 texts
    LAYOUT PASS sad_tile
    LAYOUT callao_ime LEF 391.824 x 270.000 um, 519 pins; GDS box 391.824 x 270.000 um, boundary 391.824 x 270.000 um, 519 label names in 527 texts
    LAYOUT PASS callao_ime

``make readback-fault`` saw each of its three planted faults fail (a shorter clock
in the top's slow constraints, a wider tile LEF, a pin missing from the top's LEF).
The LEF outlines and pins equal release 1.2's, as the ``frozen`` checks of both
levels hold.

CI
==

``bash .ci/run`` on a clean clone of commit 01d9f9b, with ``JOBS=4`` and an empty
``HOME``, beside this run, gave 12 passed, 0 failed in 968 s.

Not checked
===========

* The sign-off analyses no crosstalk delay and no glitch noise. The router's
  coupling-aware timing of this layout (run 14) gives -160.3 ps of setup at SS and
  +10.3 ps of hold at FF, and the setup is open.
* Every figure on a path through an SRAM, and the SRAM power, rest on the SRAM's
  typical-only view and the 4 mW allowance.
* LVS traced the GDS's metal and vias to the cells' pins and extracted no device,
  and the DRC deck judged a sample of windows.
* The read-back's typical corner is held to a positive slack alone, since the
  sign-off times no typical corner.
* No metal-only change was made on this layout, so the spares are judged by the
  spare check and the slack report alone.
