============================
 26 Release 1.5, record run
============================

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of
commit b4b1390 beside the locked copy of the limits and testbench, with an empty
build folder, and ran to its end, the project's own checks included. It wrote
``runs/signoff.csv``, committed as 49db135. The tile's final DEF equals release
1.4's (9ee22fbc...), and the top's equals the working build's (16eccbb0...).

The verdicts were::

    SIGNOFF PASS sad_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       15 of 16 items passed, 175 s
            error balance_delay_removed: the command fails without the fault: make[1]: *** [scripts/checks.mk:479: check-clock-balance-extracted] Error 1
    SIGNOFF FAIL callao_ime (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The top's figures: setup +80.9 ps and hold +9.4 ps, top logic power 19.20 mW,
``axil_clk`` less ``clk`` +21.2 ps at SS and +18.0 ps at FF, 24,060 placed cells,
engine power 178.5 mW and workload energy 1,044.6 nJ. The tile's equal release
1.4's.

Planted fault
=============

The fault ``balance_delay_removed`` takes the ``axil_clk`` delay chain out of a
copy's netlist and expects the own balance check to fail. A copy has no sign-off
parasitics, so the check it runs, ``check-clock-balance-extracted``, extracted the
top with the router's own extraction, and the clean copy already failed::

    BALANCE SS  clk 404.9 ps  axil_clk 446.8 ps  difference +41.9 ps  window 0 to +41.6 ps  outside

The sign-off's parasitics put the ``clk`` registers 21.8 ps later (426.7 ps), and
the offset at +21.7 ps. Release 1.4's layout read 13.5 ps apart, which left its
clean copy inside. The check now extracts with the open extractor that the sign-off
runs, as the ECO stage does for its trim (commit a9f0b4f). On this layout it reads
+21.7 / +18.3 ps, and ``signoff run --only faults`` gave 16 of 16 items, the planted
fault failing.

Own checks
==========

Every own check passed but ``check-flat-coupled``, whose miss release 1.4 lists::

    SLVT PASS callao_ime: 6.9 % SLVT cells (1649 of 24060), limit 25 %
    FLAT PASS SS func: setup 57.8 ps, hold 20.9 ps
    FLAT PASS FF func: setup 216.4 ps, hold 7.0 ps
    FLAT COUPLED FAIL SS func: negative coupled slack, setup -1.9 ps, hold 19.4 ps
    FLAT COUPLED PASS FF func: setup 194.6 ps, hold 6.1 ps
    BALANCE SS  clk 426.7 ps  axil_clk 448.4 ps  difference +21.7 ps  window 0 to +41.6 ps  inside
    BALANCE FF  clk 243.2 ps  axil_clk 261.5 ps  difference +18.3 ps  window 0 to +41.6 ps  inside
    CROSSINGS clk to axil_clk setup +110.8 ps at SS, u_config.rdata_q[21]$_DFFE_PP_/D
    SPARES PASS callao_ime: 72 clusters in 16 regions, 720 gates, 180 flops, 12 clock gates, 144 ties, 0 used; each of 20746 cells has 16 gates and 4 flops within 30 um
    COUPLING SS func setup: plain 79.8 ps, coupled 6.2 ps, static 17.9 ps, target 0.0 ps, met
    COUPLING FF func hold: plain 9.4 ps, coupled 6.3 ps, static 7.3 ps, target 5.0 ps, met
    COUPLING PASS callao_ime: func shift, setup at SS and hold at FF meet 0 and 5 ps

The latency, reset, scan, scan-in, result counter, bump, floorplan and tile checks
passed as in release 1.4.

Layout against run 25
=====================

=======================================  ===================  ===================
Figure                                   Run 25               Run 26
=======================================  ===================  ===================
Tree stage, setup before repair          -325.5 ps            -194.5 ps
Global route overflow, before repair     944 tracks           141 tracks
Planned nets opened on global routes     98                   22
SDFHx4 flops, final                      769                  320
SLVT flops, final                        1,054                23
Top logic power                          20.203 mW            19.204 mW
Top setup / hold, sign-off               +71.5 / +9.1 ps      +80.9 / +9.4 ps
Coupled flat setup, ``func``             -5.3 ps              -1.9 ps
=======================================  ===================  ===================

Circuit simulation
==================

``make report-coupling-spice`` ran on the working build, whose final DEFs equal this
run's, and joined all five cases::

    level      edge   mode      plain    router    static  holds       figure    margin
    sad_tile   setup  func       36.3       7.5      30.7  router         7.5         -
    sad_tile   hold   func        7.3       6.1       6.7  router         6.1      +1.1
    sad_tile   hold   shift       7.3       6.1       6.7  router         6.1      +1.1
    callao_ime setup  func       79.8       6.2      17.9  neither        6.2         -
    callao_ime hold   func        9.4       6.3       7.3  static         7.3      +2.3
