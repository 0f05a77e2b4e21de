==============================================
 12 Release 1.2 at the release bars
==============================================

``make THREADS=8 signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
7bffb24 beside the locked copy of the limits and testbench. It rebuilt both levels
from synthesis to GDS, signed off ``sad_tile`` and ``callao_ime`` at the release
bars, with nothing open, and ran the project's own checks. It took 55 minutes and
exited 0. The top's final DEF equals run 11's (SHA-256 4af017be...), and every
figure of the top's report equals run 11's but the simulator's run time.

The verdicts were::

    PASS  faults       4 of 4 items passed, 21 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       13 of 13 items passed, 347 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS callao_ime: 32 passed; not applicable: antenna, rebuilt

The tile's record check compared its figures with run 09's rows, the top's with run
11's. The own checks passed as in run 11::

    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    XRESET PASS 0 of 5722 samples unknown
    SLVT PASS callao_ime: 9.7 % SLVT cells (2215 of 22909), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50323 flops, 11 loads each checked
    UTILIZATION PASS sad_tile: 62.74 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS: setup 20.4 ps, hold 25.1 ps
    FLAT PASS FF: setup 190.0 ps, hold 8.4 ps
    COUNT PASS 213658 cycles, 71300 transfers, 1 wraps from ffff to 0, 4 reset edges
    BALANCE SS  clk 480.5 ps  axil_clk 496.5 ps  difference +16.0 ps  window 0 to +41.6 ps  inside
    BALANCE FF  clk 275.6 ps  axil_clk 302.3 ps  difference +26.7 ps  window 0 to +41.6 ps  inside

Figures against release 1.1
===========================

The layout is run 11's, so its figures are run 11's. They are listed again below
against release 1.1 (run 09, ECO top).

===================================  ==============  ==============  ==============
Figure                               Release 1.1     Release 1.2     Bound
===================================  ==============  ==============  ==============
Top logic power, TT                  21.5 mW         17.4 mW         at most 19.4
Top placed cells, own                37,712          22,909          at most 31,000
Hold buffers                         2,923           1,054           at most 1,460
``axil_clk`` less ``clk``, SS        -273.6 ps       +18.5 ps        0 to 41.6
``axil_clk`` less ``clk``, FF        -165.9 ps       +27.2 ps        0 to 41.6
Setup, SS                            +3.3 ps         +43.4 ps        at least 4.8
Hold, FF                             +10.1 ps        +15.1 ps        at least 8.0
Engine, each SRAM once               179.6 mW        175.3 mW        recorded
Workload energy, each SRAM once      about 1,047 nJ  1,025.7 nJ      recorded
Static drop, ``VDD``                 1.13 %          1.13 %          at most 2 %
===================================  ==============  ==============  ==============

The cells and power by class, the hold buffers by class, the clock arrivals at SS,
TT and FF and the worst paths are those of run record 11.

Hand-off and read-back
======================

``make handoff`` collected the views of release 1.2 (``release 1.2: sad_tile from
build/sad_tile callao_ime from build/callao_ime`` in the manifest) in 28 s.
``make readback`` then read the folder as chip integration would, in 4.7 minutes,
with no failure::

    READBACK sad_tile   func  setup slow        25.6 ps  sign-off     30.5 ps  difference   -4.9 ps
    READBACK sad_tile   func  hold  fast         8.9 ps  sign-off      8.4 ps  difference   +0.6 ps
    READBACK callao_ime func  setup slow        39.1 ps  sign-off     43.4 ps  difference   -4.2 ps
    READBACK callao_ime func  setup typical    145.9 ps
    READBACK callao_ime func  hold  typical     24.8 ps
    READBACK callao_ime func  hold  fast        15.2 ps  sign-off     15.1 ps  difference   +0.1 ps
    READBACK callao_ime shift setup slow      1766.8 ps  sign-off   1794.3 ps  difference  -27.5 ps
    READBACK callao_ime shift hold  fast        15.2 ps  sign-off     15.1 ps  difference   +0.1 ps
    LAYOUT callao_ime LEF 391.824 x 270.000 um, 519 pins; GDS box 391.824 x 270.000 um,
    boundary 391.824 x 270.000 um, 519 label names in 527 texts
    LAYOUT PASS callao_ime

``make readback-fault`` saw each of its three planted faults fail (a shorter clock
in the top's slow constraints, a wider tile LEF, a pin missing from the top's LEF).

The hand-off timing models carry the moved ``axil_clk`` tree (design review, P1).
At the first entry of each table, the hold requirement of ``s_axil_awvalid`` rose
from -80.0 ps in release 1.1's fast model to +225.4 ps in release 1.2's, and the
clock to output of ``s_axil_rvalid`` from 257.1 ps to 676.1 ps in the slow model.
The change at a single pin exceeds the change of the registers' mean arrival
(218.6 ps at FF, 339.0 ps at SS), because each pin has its own register and path.

CI
==

``bash .ci/run`` on a clean clone of commit 7bffb24, with ``JOBS=4`` and an empty
``HOME``, beside this run, gave 11 passed, 0 failed in 914 s.

Not checked
===========

* Every figure on a path through an SRAM, and the SRAM power, rest on the SRAM's
  typical-only view and the 4 mW allowance.
* LVS traced the GDS's metal and vias to the cells' pins and extracted no device,
  and the DRC deck judged a sample of windows.
* The read-back's typical corner is held to a positive slack alone, since the
  sign-off times no typical corner.
* The AXI4-Lite change was read from the hand-off models; no master timed to
  release 1.1 was simulated against them.
* The sign-off analyses no crosstalk delay and no glitch noise. The router's
  coupling-aware timing, run later on this layout (the same final DEF, 4af017be...)
  by ``make report-coupling``, gave -172.6 ps of setup at SS and +4.2 ps of hold at
  FF against +36.2 and +15.2 ps without coupling (run 14; specification, section
  17.8).
