==================================
 25 Release 1.5, first record run
==================================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of
commit 88d46f7 beside the locked copy of the limits and testbench, with an empty
build folder. It is the first sign-off of the repaired STATUS bits 21 and 22
(interface document, section 4.2) and of the top laid out again from that RTL.
The tile's final DEF equals release 1.4's (9ee22fbc...), and the top's is new
(cc256009...).

The verdicts were::

    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    FAIL  goals        9 of 10 items passed, 0 s
            fail top_logic_power_mw: 20.203 (at most 19.4)
    SIGNOFF FAIL callao_ime (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, record

The bench passed all 12 runs, the STATUS edge test among them. The own checks
passed but for the flat coupled check, whose miss release 1.4 lists already::

    FLAT COUPLED FAIL SS func: negative coupled slack, setup -5.3 ps, hold 15.4 ps
    BALANCE SS  clk 398.6 ps  axil_clk 421.3 ps  difference +22.7 ps  window 0 to +41.6 ps  inside
    COUPLING PASS callao_ime: func shift, setup at SS and hold at FF meet 0 and 5 ps

Layout before the run
=====================

The first layout of the repaired top stopped in its route stage at -85.2 ps of
coupled setup after the global route's repair, under the stage's limit of
-70 ps. The worst ends were planned broadcast nets (-121.2 ps on
``cur_data[28]`` into ``u_tile5`` and ``u_tile1``), which the flow holds from the
repairs, and the global route overflowed 944 tracks in the spine's south half.
Two cures went into this run (commit 74b92d2): the route stage opens a planned net
that misses on the global routes to the repair, and the ECO stage repeats the
coupled floor's repair after the port setup cure. Release 1.4's layout rebuilt on
this machine from its own commit gave its recorded final DEFs again, so the change
of layout came from the new netlist alone.

Power
=====

``make report-cells`` on this run against release 1.4's layout, whose power was
taken by the sign-off's power check alone on a rebuild of commit 946e9e1:

=================================  ===============  ===============
Class                              Release 1.4      Run 25
=================================  ===============  ===============
Flip-flops                         6.840 mW         7.452 mW
Other synthesized logic            4.424 mW         4.606 mW
Setup repair                       4.351 mW         4.468 mW
Clock tree                         3.180 mW         3.373 mW
Hold repair, electrical repair     0.493 mW         0.259 mW
Top's own cells                    19.321 mW        20.203 mW
=================================  ===============  ===============

The flops took most of the rise. The clock tree stage's repair had left 764
``SDFHx4`` flops (126 in release 1.4), since the broadcast paths read -325.5 ps
before it (-281.7 ps in release 1.4). Those paths started at feeder register
groups that the timing-driven placement had drawn away from their tiles: the
``current_q`` registers of all four copies stood at x 263 to 272 um, up to 216 um
from tiles 0 and 4. Run 26 moves such groups into their tiles' column and swaps
SLVT flops with setup to spare to LVT at the end of the ECO stage.
