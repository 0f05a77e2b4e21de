======================
 24 Release 1.4
======================

``make THREADS=12 signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of
commit 6e3021f, which holds run 23's ``runs/signoff.csv``, beside the locked copy of
the limits and testbench, with an empty build folder, and ran to its end, the
project's own checks included. Its final DEFs equal run 23's (tile 9ee22fbc...,
top dcd6f7fe...).

The verdicts were::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 136 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       16 of 16 items passed, 368 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS callao_ime: 32 passed; not applicable: antenna, rebuilt

Every figure equals run 23's (the ``record`` items), so the figures of run 23's
record stand for this run: tile setup +38.4 ps and hold +7.0 ps, top setup
+85.0 ps and hold +9.1 ps, ``axil_clk`` less ``clk`` +22.7 / +17.7 ps, top logic
power 19.32 mW.

The own checks gave the same lines as run 23's: every one passed but
``check-flat-coupled``::

    FLAT COUPLED FAIL SS func: negative coupled slack, setup -2.2 ps, hold 19.4 ps
    FLAT COUPLED PASS FF func: setup 193.2 ps, hold 6.1 ps
    FLAT COUPLED PASS SS shift: setup 1782.3 ps, hold 19.4 ps
    FLAT COUPLED PASS FF shift: setup 2553.8 ps, hold 6.1 ps

The run ended with make's error for that check, whose miss is listed in the README
and the specification (sections 18.6 and 18.10).

Hand-off
========

``make handoff`` (exit 0), ``make readback`` (exit 0) and ``make readback-fault``
(exit 0, three planted faults seen failing) ran on the same checkout afterwards.
The read-back times the hand-off views as chip integration reads them, against
the sign-off's figures::

    READBACK sad_tile   func  setup slow        36.3 ps  sign-off     38.4 ps  difference   -2.1 ps
    READBACK sad_tile   func  hold  fast         7.3 ps  sign-off      7.0 ps  difference   +0.3 ps
    READBACK callao_ime func  setup slow        90.2 ps  sign-off     85.0 ps  difference   +5.2 ps
    READBACK callao_ime func  hold  fast         9.4 ps  sign-off      9.1 ps  difference   +0.3 ps
    LAYOUT PASS sad_tile
    LAYOUT PASS callao_ime
