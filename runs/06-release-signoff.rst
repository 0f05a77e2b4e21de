=======================================
06 Both levels signed off by make
=======================================

``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff`` ran on a clean
checkout of commit ee5a6bc. It rebuilt the tile and the top from synthesis to GDS,
signed off each level whole, wrote ``runs/signoff.csv`` and ran the project's own
checks. It took 51 minutes and exited 0.

The top's first whole run, on the layout before this one, had failed five checks.
Clock slew at the typical corner was 99.2 ps against 60 ps on 53 pins, because two
SRAM clock pins of 25 fF each hung on one leaf; each SRAM now has its own buffer from
the register tree. The AXI4-Lite responses are constant OKAY, and 18 AXI4-Lite inputs
are unread (address bits 1 and 0, write data bits 19 to 31, the top byte's strobe);
both are listed with their reasons. Bits 16 to 19 of every tile's cost are constant
zero and have no arc in the tile's timing model, so they showed as asynchronous
inputs of the merge; they are listed as a static crossing. The levels check read the
wrong tile report until the tile's whole run was named in the configuration, and the
record row was missing.

The runs ended::

    SIGNOFF PASS sad_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS callao_ime: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record
    LATENCY PASS 11 cycles (11 to 11 over 8 blocks, bound 17), every tile 7 cycles
    SLVT PASS sad_tile: 12.9 % SLVT cells (3756 of 29004), limit 25 %
    SLVT PASS callao_ime: 8.6 % SLVT cells (2102 of 24528), limit 25 %
    SCAN PASS callao_ime: 108 chains, 50307 flops, 11 loads each checked

The main figures are compared below with the top's first whole run.

=============================  ==================  =================  ==============
Figure                         Top, first run      Top, run 06        Tile, run 06
=============================  ==================  =================  ==============
Setup slack, SS                +26.5 ps            +22.2 ps           +15.9 ps
Hold slack, FF                 +12.4 ps            +12.4 ps           +10.6 ps
Clock slew, TT                 99.2 ps             32.3 ps            24.8 ps
Clock skew                     n/a                 20.3 ps            14.9 ps
Static IR drop                 1.05 %              1.05 %             0.20 %
Power, workload, TT            212.7 mW            212.7 mW           16.4 mW
Router violations, DRC         0, 0                0, 0               0, 0
Die                            409.104 x 274.320   409.104 x 274.320  93.744 x 95.040
Verdict                        FAIL (5 checks)     PASS               PASS
=============================  ==================  =================  ==============

The spine is 79.92 um. Its height comes from the crossings counted at each cut of a
trial placement, and the placed design needs 78.05 um at its worst cut, the SRAM
``u_win_raw2`` with 1,402 crossings and 48 % of the horizontal tracks there. The
top's flat timing, with both levels' routed netlists and parasitics
(``make check-flat``), gave +11.9 ps of setup at SS inside a tile and +10.6 ps of
hold at FF, and +20.1 ps on the worst path out of a tile. Between ``clk`` and
``axil_clk``, with the 40 ps pin skew allowance, the least slack was +20 ps of setup
at SS and +60 ps of hold at FF.

Not shown by this run: the top's drop is fed over every M9 pin shape rather than over
bump positions, the SRAM has a typical timing view only, and the DRC deck judged a
sample of windows (230 of 1,148 at the top).

The sign-off analyses no crosstalk delay and no glitch noise, and this run's
layout was not timed with coupling. From release 1.3 the router's coupling-aware
timing is reported beside the sign-off's (run 14; specification, section 17.8).
