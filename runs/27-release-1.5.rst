=================
 27 Release 1.5
=================

``make THREADS=12 signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of
commit 49db135, which holds run 26's ``runs/signoff.csv``, beside the locked copy of
the limits and testbench, with an empty build folder, and ran to its end, the
project's own checks included. Its final DEFs equal run 26's (tile 9ee22fbc...,
top 16eccbb0...).

The verdicts were::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 99 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       16 of 16 items passed, 298 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS callao_ime: 32 passed; not applicable: antenna, rebuilt

Every figure equals run 26's (the ``record`` items), so the figures of run 26's
record stand for this run: tile setup +38.4 ps and hold +7.0 ps, top setup
+80.9 ps and hold +9.4 ps, ``axil_clk`` less ``clk`` +21.2 / +18.0 ps, top logic
power 19.20 mW. The planted fault ``balance_delay_removed``, whose clean copy
failed in run 26, passed with the check's new extraction.

The own checks gave the same lines as run 26's: every one passed but
``check-flat-coupled``::

    FLAT COUPLED FAIL SS func: negative coupled slack, setup -1.9 ps, hold 19.4 ps
    FLAT COUPLED PASS FF func: setup 194.6 ps, hold 6.1 ps
    FLAT COUPLED PASS SS shift: setup 1629.1 ps, hold 19.4 ps
    FLAT COUPLED PASS FF shift: setup 2495.6 ps, hold 6.1 ps

The run ended with make's error for that check, whose miss is listed in the README
and the specification (sections 18.6, 18.10 and 19.2).

Hand-off
========

``make handoff`` (exit 0; the manifest names release 1.5), ``make readback`` (exit 0)
and ``make readback-fault`` (exit 0, three planted faults seen failing) ran on the
same checkout afterwards. The read-back times the hand-off views as chip
integration reads them, against the sign-off's figures::

    READBACK sad_tile   func  setup slow        36.3 ps  sign-off     38.4 ps  difference   -2.1 ps
    READBACK sad_tile   func  hold  fast         7.3 ps  sign-off      7.0 ps  difference   +0.3 ps
    READBACK sad_tile   shift setup slow      1164.4 ps  sign-off   1192.2 ps  difference  -27.8 ps
    READBACK callao_ime func  setup slow        80.8 ps  sign-off     80.9 ps  difference   -0.1 ps
    READBACK callao_ime func  hold  fast         9.4 ps  sign-off      9.4 ps  difference   +0.0 ps
    READBACK callao_ime shift setup slow      1952.3 ps  sign-off   1959.0 ps  difference   -6.6 ps
    LAYOUT PASS sad_tile
    LAYOUT PASS callao_ime

Not run
=======

The circuit simulation was not repeated on this checkout; run 26's record gives it
for the working build, whose final DEFs equal this run's. CI ran as a dry run on a
clean clone of 8b396b2 (documents only after 49db135) with an empty HOME: 13 passed,
0 failed, 0 listed misses in about 16 minutes.
