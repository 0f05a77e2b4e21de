=====================================================
 22 Release 1.4, record with the tile's SLVT speed-up
=====================================================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
a9b3a31 beside the locked copy of the limits and testbench, with an empty build
folder. It was stopped during the project's own checks, once the verdicts below
were in, and the layout was taken back (commit 0e2af3c).

The verdicts were::

    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    FAIL  goals        9 of 10 items passed, 0 s
            fail top_logic_power_mw: 19.461 (at most 19.4)
    ERROR faults       15 of 16 items passed, 216 s
            error coupling_slowest_flavour: the command fails without the fault: make[1]: *** [scripts/coupling.mk:144: check-coupling-callao_ime] Error 1
    SIGNOFF FAIL callao_ime (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, record

The own checks that had run gave::

    FLAT COUPLED PASS SS func: setup 0.9 ps, hold 19.4 ps
    FLAT COUPLED PASS FF func: setup 186.2 ps, hold 6.1 ps
    SLVT PASS sad_tile: 14.3 % SLVT cells (4186 of 29371), limit 25 %
    UTILIZATION PASS sad_tile: 63.41 % routed, band 62.00 % to 63.48 %
    SPARES PASS callao_ime: 72 clusters in 17 regions, 720 gates, 177 flops
    BALANCE PASS
    COUPLING FF func tile inputs 520/0: earliest -4.3 ps at u_tile0/scan_in[9] plain, coupled -8.1 ps, least 0 ps, 12 of 96 pins under
    COUPLING FAIL callao_ime

Cause
=====

The tile's routed recovery swapped 269 cells on the paths of its ends under 15 ps
of coupled setup to SLVT, and flat coupled setup rose from -2.2 ps (run 21) to
+0.9 ps. The tile's new views moved the top's layout: its clock tree put the
broadcast registers 16.6 ps ahead of the tiles' mean at FF, against 4.3 ps in run 21,
so the routed recovery padded 1,396 tile pins under the least delay (18 in run 21),
the top's logic power rose from 19.321 to 19.461 mW, and 12 tile ``scan_in`` pins,
which that cure does not pad, arrived under their least delay of 0 ps. The speed-up
was taken back, so the layout is run 21's again, and run 23 records it.
