==============================================
 16 Release 1.4 layout, recorded sign-off
==============================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
5552ef3 beside the locked copy of the limits and testbench, with an empty build
folder. It rebuilt both levels from synthesis to GDS with the repairs timing under
coupling, signed off both levels, and ran the project's own checks. The tile's
first sign-off failed only its ``faults`` check, because the utilization check
fails on the tile itself and so cannot show its planted fault. The run was stopped,
the pending rows of commit 6652335 were added to the checkout, and
``make signoff SIGNOFF_ARGS=--record`` ran again on the same build (same final
DEFs, tile 1b8aee57..., top 5c14a857...). The figures below are from that second
run, which wrote ``runs/signoff.csv``.

The verdicts were::

    PASS  frozen       4 of 4 items passed, 60 s
    PASS  slack        30 of 30 items passed, 100 s
    PASS  drc          3 of 3 items passed, 742 s
    PASS  goals        4 of 4 items passed, 0 s
    OPEN  faults       5 of 6 items passed, 65 s
    SIGNOFF OPEN sad_tile (not signed off): 28 passed; open: faults; not applicable: macros, antenna, rebuilt, levels, record
    PASS  frozen       5 of 5 items passed, 83 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  drc          3 of 3 items passed, 1512 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       12 of 15 items passed, 571 s
    SIGNOFF FAIL callao_ime (not signed off): 29 passed; failed: faults; open: levels; not applicable: antenna, rebuilt, record

The top's ``faults`` check failed because three own checks fail on the top itself
(SLVT at 26.4 % against 25 %, the spare check short at one cell, coupled setup at
-20.1 ps), so their planted faults cannot be shown. The rows of the last two were
listed as pending only after this run; the SLVT miss was found by it. The project's
own checks of ``make checks``, which ``make signoff`` runs after the sign-off, had
not ended when this record was written, and their lines are not recorded here. On
the same layout in the working build the coupling, utilization and spare checks
gave::

    COUPLING SS setup: plain 58.7 ps, coupled 27.5 ps (sad_tile)
    COUPLING FF hold: plain 7.4 ps, coupled 5.8 ps (sad_tile)
    COUPLING SS setup: plain 29.3 ps, coupled -20.1 ps (callao_ime), 4 ends under 0
    COUPLING FF hold: plain 12.5 ps, coupled 11.9 ps (callao_ime)
    UTILIZATION FAIL sad_tile: 64.25 % routed, band 62.00 % to 63.48 %
    SPARES PASS sad_tile: 33 clusters in 7 regions
    SPARES FAIL callao_ime: reach 30 um short at 1 of 21211 cells

Targets
=======

The goals and own figures against release 1.3 (run 14) are listed below. Coupled
figures come from ``make check-coupling-LEVEL`` in the same run.

======================================  ================  ================  ==================
Figure                                  Release 1.3       Release 1.4       Bound
======================================  ================  ================  ==================
Tile ``setup_slack_ns``, SS             +0.0331           +0.0626           at least 0.020
Tile ``hold_slack_ns``, FF              +0.0077           +0.0073           at least 0.005
Tile ``power_mw``, TT                   15.9              16.8              at most 17.0
Top ``setup_slack_ns``, SS              +0.0346           +0.0304           at least 0.030
Top ``hold_slack_ns``, FF               +0.0119           +0.0123           at least 0.008
Top ``top_logic_power_mw``              17.4              18.7              at most 19.4
``axil_clk_offset_ss_ps``, ``_ff_ps``   +29.0, +29.3      +37.3, +29.6      0 to 41.6
``engine_power_mw``, ``_energy_nj``     172.7, 1,010.5    180.7, 1,057.1    recorded
Top own cells (``make report-cells``)   23,189            24,686            at most 27,000
Hold repair cells of the top            737               1,716             at most 1,160
======================================  ================  ================  ==================

Cause and fix
=============

The routed 1.3 levels were timed with the coupling report first. The tile lost
90 ps of setup to coupling (-62.3 ps, 774 ends), nearly all on ``u_store`` row
registers and ``row_wgt_copy`` flops driving 35 to 50 um of M3 and M5 as SDFHx1.
The top lost 193 ps (-160.3 ps) on the feeder copies' broadcast, configuration
reads and port inputs, all behind SDFHx1 flops or BUFx2 port buffers. Scan flops
stood in the layout's don't-use list, so no repair could size them, and every
repair timed plain wires.

The repairs now time with coupling (specification, section 18.1), layout may size
scan flops, the top's port buffers are BUFx4 and its repair prices time higher. The
trials on the way, each on the same inputs and timed by the same report:

=====================================================  ===============  ===============  =========
Trial                                                  Coupled setup    Plain setup      Tile util.
                                                       SS, router       SS, router
=====================================================  ===============  ===============  =========
Tile, coupled repairs alone                            +24.1 ps         +64.7 ps         64.6 %
Tile, with scan flops sized                            +25.6 ps         +61.6 ps         64.2 %
Tile, five area attempts (section 18.5)                +19.7 to +22.5   +50.8 to +60.0   64.2 %
Top on 1.3's tile, coupled repairs alone               -168.2 ps (GR)   -32.9 ps (GR)
Top, repair prices raised                              -116.0 ps (GR)   -8.6 ps (GR)
Top, scan flops sized                                  -115.1 ps (GR)   -13.4 ps (GR)
Top, BUFx4 port buffers, on 1.3's tile                 -18.9 ps         +44.1 ps
Top on the 1.4 tile                                    -22.9 ps         +28.0 ps
Top, SLVT port buffers                                 -35.8 ps         +31.7 ps
Top, plain floor after the coupled repairs             -23.1 ps         +29.0 ps
=====================================================  ===============  ===============  =========

GR marks a figure at global route, where the top's stage stopped; the others are
after detailed routing and extraction. The SLVT port buffers moved the ``axil_clk``
registers 46.5 ps from ``clk``'s, outside the 41.6 ps window, and were dropped.

Unchecked and open
==================

* Coupled setup at the top misses on four scan-in ends (-20.1 ps), and the tile's
  utilization is over its band (64.25 %). Both stand in ``signoff/pending`` with
  the faults that their checks cannot show.
* The tile-pin figures under the top's coupled timing, coupled flat timing, and the
  circuit simulation at FF were not run. Glitch noise is not analysed.
* The sign-off times no crosstalk; its figures are plain.
* No release run, hand-off or read-back was made of this layout.
