===================================================
 20 Release 1.4 closing layout, recorded sign-off
===================================================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
d830ae2 beside the locked copy of the limits and testbench, with an empty build
folder, and ran to its end, the project's own checks included. It wrote
``runs/signoff.csv``. Its final DEFs equal those of the working build (tile
76b482e7..., top 5581ceaf...). A first start on 0116175 was stopped once the top's
``crossings`` check failed: the setup-false scan links had no ``[[crossing]]``
entry, which d830ae2 adds.

The verdicts were::

    PASS  faults       7 of 7 items passed, 103 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    FAIL  goals        9 of 10 items passed, 0 s
            fail axil_clk_offset_ss_ps/min: -4.3634 (at least 0)
    ERROR faults       15 of 16 items passed, 238 s
            error spares_region_removed: the command fails without the fault
    SIGNOFF FAIL callao_ime (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, record

The own checks of ``make checks`` gave::

    SLVT PASS sad_tile: 12.5 % SLVT cells (3672 of 29351), limit 25 %
    SLVT PASS callao_ime: 10.1 % SLVT cells (2286 of 22666), limit 25 %
    UTILIZATION PASS sad_tile: 63.34 % routed, band 62.00 % to 63.48 %
    FLAT PASS SS func: setup 63.2 ps, hold 19.4 ps
    FLAT PASS FF func: setup 227.2 ps, hold 8.1 ps
    FLAT PASS SS shift: setup 1505.9 ps, hold 19.4 ps
    FLAT PASS FF shift: setup 2536.4 ps, hold 8.1 ps
    FLAT COUPLED PASS SS func: setup 10.0 ps, hold 16.1 ps
    FLAT COUPLED PASS FF func: setup 202.5 ps, hold 6.4 ps
    FLAT COUPLED PASS SS shift: setup 843.9 ps, hold 16.1 ps
    FLAT COUPLED PASS FF shift: setup 2200.9 ps, hold 6.4 ps
    BALANCE FAIL outside 0 to +41.6 ps: SS difference -8.3 ps
    SCAN-IN PASS sad_tile: 5711 registers, 47 outputs independent of scan_in with scan_en low
    SCAN-IN PASS callao_ime: 5553 registers, 108 outputs, 5144 macro input pins independent of scan_in with scan_en low
    SPARES PASS sad_tile: 32 clusters in 7 regions
    SPARES FAIL callao_ime: reach 30 um short at 93 of 19622 cells, which need 16 gates and 4 flops within reach
    COUPLING PASS sad_tile: func shift, setup at SS and hold at FF meet 0 and 5 ps
    COUPLING PASS callao_ime: func shift, setup at SS and hold at FF meet 0 and 5 ps

The latency, reset, scan, result counter and floorplan checks passed as before.

Cause and fix
=============

The layout closes the four items that run 18 left open. The scan links are timed in
the shift mode alone, with a proof (specification, section 7.3). The tile pins are
held to a refined split of the period at both levels (section 10.6): the broadcast
inverters stand beside their registers, the broadcast registers launch with the
tiles' capture edge, the tile pins are held by path delays while the top is laid
out, and the routed recovery sizes over-share drivers and pads pins under the least
delay. The flat checks count each port from the top's own registers of its clock.

Two items that run 18 met now fail at the top. The ``axil_clk`` balance chain ends
at the low edge of its window, since one more buffer stepped 38 ps past it and was
taken back, and the sign-off reads it 4.4 ps outside. The spare reach is short at 93
cells, with 7 fewer clusters than in run 18. The first ten listed are least-delay
hold buffers at tile pins on the spine's north edge (x 21 to 25 um) and repair
buffers at its east end (x 376 um), all placed after the spares stage. Both misses
are pending rows.

The figures against release 1.3 and run 18 are listed below.

=========================================  ===============  ==============  ==============
Figure                                     Release 1.3      Run 18          Run 20
=========================================  ===============  ==============  ==============
Tile setup SS / hold FF (sign-off)         +33.1 / +7.7     +42.9 / +7.1    +49.9 / +8.1
Top setup SS / hold FF (sign-off)          +34.6 / +11.9    +44.9 / +9.0    +89.7 / +9.1
Coupled setup SS, tile / top (func)        -62.3 / -160.3   +12.2 / -8.9    +12.5 / +14.3
Coupled hold FF, tile / top (func)         +2.6 / +10.3     +6.2 / +6.3     +6.4 / +6.5
Static hold FF, top (func and shift)       -9.3             +6.4            +6.1
Tile pins, latest coupled against share    not judged       603.9 / 240     410.4 / 440,
                                                                            335.6 / 390
Tile results, coupled against share        not judged       574.3 / 200     376.6 / 440,
                                                                            406.1 / 500
Tile pins, least at FF (plain)             not judged       25.1            27.2
Flat setup SS / hold FF, plain             +33.0 / +7.8     +42.9 / +7.1    +63.2 / +8.1
Flat coupled, func                         not run          -48.4 / -3.8    +10.0 / +6.4
Flat coupled, shift                        not run          not run         +843.9 / +6.4
SLVT, tile / top                           10.0 / 7.6 %     8.7 / 8.4 %     12.5 / 10.1 %
Tile utilization, routed                   63.16 %          63.04 %         63.34 %
Tile power / top logic power, TT           15.9 / 17.4 mW   16.0 / 18.3 mW  16.5 / 19.1 mW
Top placed cells, own                      23,189           23,118          22,666
Hold cells, tile / top                     718 / 737        543 / 641       497 / 839
axil_clk less clk, SS / FF                 +29.0 / +29.3    +33.2 / +33.4   -4.4 / +10.4
Engine power, energy                       172.7 mW,        174.6 mW,       179.2 mW,
                                           1,010.5 nJ       1,021.5 nJ      1,048.5 nJ
=========================================  ===============  ==============  ==============

Hold cells are the final netlists' instances of the hold, static-hold and tile-pin
hold buffers. The coupled and tile-pin figures are those of
``make check-coupling-LEVEL`` on this layout. ``make report-coupling-spice`` ran on
an equal build beside the run and failed on two of its five cases, whose decks
stopped the simulator (specification, section 18.7).

Unchecked: glitch noise, coupling between the top's wires and the tiles' wires
below them, and the IR drop of the tile's own grid under the top's wires. No release
run was made on this layout, since the top does not sign off.
