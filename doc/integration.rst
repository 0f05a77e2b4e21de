============================
CALLAO-IME Integration Notes
============================

CALLAO-IME (``callao_ime``) is an integer motion search engine hardened on ASAP7 at
1.2 GHz, with eight hardened SAD tiles (``sad_tile``) and eight SRAM macros in a die
of 391.824 x 270.000 um (run 07). The chip places four engines, one per 2160p50 stream. These
notes give what chip integration must provide for each engine and what it receives.
Ports, registers and stream formats are defined in the interface document
(``doc/interface.rst``). Figures name the run that produced them, and the run
records are in ``runs/``.

Six releases stand. Release 1.0 (runs 07 and 08) and release 1.1, which adds the
RESULTS register (interface document, section 4.3) as an ECO on the routed 1.0 top
(runs 09 and 10), are built from commit 3d0ba9f. Release 1.2 (runs 11 and 12) is a
new layout of the top with release 1.1's function, ports, pins, outline, tile and
SRAM places and bump feed points, with fewer cells, less power and its two clock
trees balanced. Its AXI4-Lite timing at the pins differs from release 1.1's
(section 2.1). Release 1.3 (runs 14 and 15) is a new layout of both levels with
release 1.2's function, ports, pins, outlines and places, and spare cells in the
base layers for a later metal-only change (section 9). Release 1.4 (runs 23 and
24) is a new layout of both levels with release 1.3's function, whose repairs time
with crosstalk (section 10). Release 1.5 (runs 26 and 27) keeps release 1.4's tile
and lays out the top again from RTL in which every STATUS field describes one cycle
(interface document, section 4.2), with release 1.4's ports, pins, outline and
places. Where the releases differ, these notes give each, and the views handed over
are release 1.5's.


1 Supplies
==========

The engine has one supply, ``VDD``, 0.63 V at the SS corner and 0.70 V at the
typical corner, and one ground, ``VSS``. The top carries its grid on M8 and M9, and
its supply pins are the M9 straps, 1.6 um wide, one of each rail every 5.4 um. Each
tile's grid ends in M6 straps, on which the top's M7 straps land.

The static IR drop limit of 3 % per rail is divided between the levels because their
drops add, as listed below with the sign-off figures. The sign-off judges the drop at
the typical corner's power and supply, so the millivolts are taken of 0.70 V.

=========================  ===============  =========================================
Level                      Limit per rail   Sign-off drop, run 07
=========================  ===============  =========================================
``callao_ime`` (own grid)  2 % (14.0 mV)    ``VDD`` 1.13 %, ``VSS`` 1.09 %
``sad_tile``               1 % (7.0 mV)      0.16 %
Engine                     3 % (21.0 mV)
=========================  ===============  =========================================

The release 1.1 top gave the same drop, ``VDD`` 1.13 % (run 09).

1.1 Bumps
---------

The top's sign-off feeds each rail at points on its M9 straps under bump pads, and
it shows the top's grid within its 2 % share only from those points. Smaller or
sparser bumps lengthen the current's path through M9 and M8 and eat into the 1 % of
the tiles and the 3 % of the engine. The chip must therefore meet the bump
requirement listed below.

=============================  ==========================================================
Item                           Requirement
=============================  ==========================================================
Bump pad size                  at least 16 um
Pitch on each rail             at most 50.4 um in x and in y
Landing                        on the top's M9 straps of the same rail
Pattern used by sign-off       ``VDD`` pads centred at (25.2 um, 25.2 um) and every 50.4 um
                               from there, ``VSS`` pads offset by 25.2 um in x and in y
=============================  ==========================================================

The feed points are written into ``signoff/callao_ime.toml`` (``[power]``) by
``make bumps`` from the top's floorplan, one point every 4 um along the centre line
of each M9 strap of the rail under each pad. ``make signoff`` stops when the
committed points differ from the ones that the floorplan gives. Bumps that are
smaller or farther apart are not covered by the engine's IR sign-off.

1.2 Power
---------

The power figures are taken from the testbench's workload run at the typical corner.
The sign-off's figure for the top includes the eight tiles and counts each SRAM
twice: its Liberty power at the workload (27.6 mW for eight) and the 4 mW each that
the drop analysis adds (32.0 mW). The drop analysis keeps that allowance. The
engine's power with each SRAM counted once is the sign-off figure less 32.0 mW, and
the workload energy is scaled by the same ratio. Up to release 1.1 these notes said
that the figure held 4 mW for each SRAM; the corrected figures are listed below.

==========================  ============  ============  ============  ============  ====================
Figure                      Release 1.0   Release 1.1   Release 1.2   Release 1.3   Basis
                            (run 07)      (run 09)      (run 11)      (run 14)
==========================  ============  ============  ============  ============  ====================
Sign-off figure             211.6 mW      211.6 mW      207.3 mW      204.7 mW      SRAMs counted twice
Engine, each SRAM once      179.6 mW      179.6 mW      175.3 mW      172.7 mW      estimate, because
                                                                                    of the SRAMs
Workload energy, each       about         about         1,026 nJ      1,011 nJ      36 blocks
SRAM once                   1,047 nJ      1,047 nJ
Top's own cells             21.5 mW       21.5 mW       17.4 mW       17.4 mW       top logic alone
``sad_tile``                16.3 mW       16.3 mW       16.3 mW       15.9 mW       the tile's own cells
==========================  ============  ============  ============  ============  ====================

For the chip's four engines, the corrected figures are 128 mW below those that
release 1.1's notes gave.


2 Clocks
========

The engine takes two clock pins. ``axil_clk`` must be ``clk`` divided by 2, generated
outside the engine with its rising edges on rising edges of ``clk``, in both modes.
Each clock must run while its reset is asserted. Outside a reset both clocks can be
stopped together and restarted, with ``axil_clk`` kept as ``clk`` divided by 2 and its
rising edges aligned, and the engine keeps its state. The clocks are listed below.

=============  =========  ===========  =================  ======  ==================
Pin            ``func``   ``shift``    Uncertainty        Layer   Position
=============  =========  ===========  =================  ======  ==================
``clk``        833 ps     5.0 ns       25 ps setup,       M5      south edge, middle
                                       8 ps hold
``axil_clk``   1,666 ps   10.0 ns      25 ps setup,       M7      beside ``clk``,
                                       8 ps hold                  0.064 um east
=============  =========  ===========  =================  ======  ==================

Paths between ``clk`` and ``axil_clk`` are timed as synchronous paths with 65 ps of
setup and 48 ps of hold uncertainty in both modes, which is 40 ps more than each
clock's own. Chip integration must keep the skew between the ``clk`` and
``axil_clk`` pins of each engine within 40 ps, at every corner and in both modes. A
larger skew is not covered by the engine's timing sign-off. In run 07 the least slack
between the two clocks was +9.2 ps of setup at SS and +90.0 ps of
hold at FF. In release 1.1 (run 09) it was +6.3 ps of setup and +90.3 ps of hold,
and the new paths from the result count into the read data register had +147.9 ps of
setup and +180.8 ps of hold.

In release 1.2 (run 11, ``make check-clock-balance``) the least slack between the
two clocks was +87.1 ps of setup at SS, from ``clk`` into the read data register,
and +47.6 ps of hold at FF, from the configuration registers into the core.
Release 1.3 keeps release 1.2's balance, with the ``axil_clk`` registers'
mean arrival 29.0 ps after the ``clk`` registers' at SS and 29.3 ps at FF (run 14).

2.1 Clock insertion delay (changed in 1.2)
------------------------------------------

In release 1.1 the two clock trees of the top were balanced each on its own, so the
``axil_clk`` registers were reached about 290 ps before the ``clk`` registers. In
release 1.2 a delay at the root of the ``axil_clk`` tree brings the ``axil_clk``
registers' mean arrival to 0 to 41.6 ps after the ``clk`` registers', at SS and at
FF. Both clocks then show about the same insertion delay, which the 40 ps pin-skew
rule above assumes. The mean register arrivals after each pin are listed below
(sign-off figures).

=============  ======  ==============  ==============  ==============
Clock          Corner  Release 1.1     Release 1.2     Change
                       (run 09)        (run 11)
=============  ======  ==============  ==============  ==============
``clk``        SS      403.4 ps        450.2 ps        +46.8 ps
``axil_clk``   SS      129.8 ps        468.8 ps        +339.0 ps
``clk``        TT      294.3 ps        327.2 ps        +32.9 ps
``axil_clk``   TT      89.4 ps         351.6 ps        +262.2 ps
``clk``        FF      233.3 ps        258.9 ps        +25.6 ps
``axil_clk``   FF      67.4 ps         286.0 ps        +218.6 ps
=============  ======  ==============  ==============  ==============

The AXI4-Lite port budgets (interface document) count from the ``axil_clk``
registers' mean arrival, so they are unchanged, but their place at the pins moves
with the tree. Against a master timed to release 1.1, at the pins of release 1.2:

* every AXI4-Lite input is sampled later by the change above, so it must be held
  218.6 ps longer at FF after the ``axil_clk`` edge at the pin,
* every AXI4-Lite output is launched later by the same change, 339.0 ps at SS, so
  the share of the 750 ps output budget that is left outside the engine falls by
  that much,
* the ``clk`` ports move by the ``clk`` tree's change alone (25.6 to 46.8 ps).

The hand-off timing models and SDC files of release 1.2 carry these arrivals
(section 6). At a single pin the change can exceed the change of the mean, since
each pin has its own register and path. At the first entry of each table, the hold
requirement of ``s_axil_awvalid`` rose from -80.0 ps in release 1.1's fast model to
+225.4 ps in release 1.2's, and the clock to output of ``s_axil_rvalid`` from
257.1 ps to 676.1 ps in the slow model (run 12). The AXI4-Lite master must be timed
against the models of the release that it connects to. Release 1.3's mean
arrivals are 443.1 ps (``clk``) and 472.1 ps (``axil_clk``) at SS, 323.3 and
352.6 ps at TT, and 256.3 and 285.6 ps at FF (run 14), release 1.4's 409.3 and
432.0 ps at SS, 300.4 and 320.3 ps at TT, and 239.5 and 257.3 ps at FF (run 24),
and release 1.5's 427.2 and 448.4 ps at SS, 309.0 and 329.0 ps at TT, and 243.5
and 261.5 ps at FF (run 27).

Every port budget of the top counts from the mean clock arrival at the top's own
registers of the port's clock, in both modes and at each corner. The ``clk`` ports
count from the top's ``clk`` registers, and the AXI4-Lite ports, ``axil_rst_n`` and
the two ports of chain 107 from its ``axil_clk`` registers. The tiles' registers and
the SRAMs are not part of either mean. The flat checks (``make check-flat`` and
``make check-flat-coupled``) use the same reference.


3 Resets
========

``rst_n`` resets the core domain and ``axil_rst_n`` the configuration domain. Both
are active low and asynchronous at the pin, and each is synchronized inside the
engine. The minimum lengths and the edges at which the ports stop and resume are
listed below. Edges are rising edges of the domain's own clock, and edge 1 is the
first edge at which the synchronizer takes the pin's new level.

==================  ======================  ===============================  ===========================
Reset               Minimum length          Last transfer after assertion    First transfer after release
==================  ======================  ===============================  ===========================
``rst_n``           4 ``clk`` cycles        edge 2                           edge 5
``axil_rst_n``      4 ``axil_clk`` cycles   edge 2                           edge 5
==================  ======================  ===============================  ===========================

Either reset can be used alone. A core reset empties the window and drops every
block and result in the engine, and the host then restarts the reference stream at
row 0 of column 0 and the block stream at a command beat. LAMBDA and WEIGHT keep
their values. A configuration reset returns LAMBDA and WEIGHT to their reset values
and drops an AXI4-Lite transfer in progress, and the core keeps the values that it
has already taken. A transfer completed at edge 2 of an assertion is lost with the
rest of the domain's state.


4 Pins
======

Pins stand on the edge that their interface faces. On every edge neighbouring pins
are 0.064 um apart and alternate between the two layers given, with a 0.512 um gap
between groups. The pins are listed below by edge. The handed-over LEF gives every
pin's shape.

=======  =====  ==========  =================================================================
Edge     Pins   Layers      Ports and position
=======  =====  ==========  =================================================================
North    132    M5, M7      ``ref_`` (west group) and ``blk_`` (east group), centred on the
                            middle channel's centre line, x = 195.912 um
South    168    M5, M7      ``res_``, then ``clk``, ``axil_clk``, ``rst_n`` and
                            ``axil_rst_n`` centred on x = 195.912 um, then ``s_axil_``
West     111    M4, M6      ``scan_en`` and the scan ports of chains 0 to 23, 48 to 71,
                            96 to 101 and 107, within y = 97.2 to 172.8 um
East     106    M4, M6      the scan ports of chains 24 to 47, 72 to 95 and 102 to 106,
                            within y = 97.2 to 172.8 um
=======  =====  ==========  =================================================================

The x positions follow from the die width, 2 x 2.160 + 4 x 89.424 + 3 x 9.936 =
391.824 um, whose middle channel is centred at 195.912 um. On the west and east
edges every scan pin stands beside the spine. The north tiles' ports end 2.160 um
below the north tile row, the south tiles' ports start 2.160 um above the south
tile row, and the top's own chains and ``scan_en`` are centred between them.
Stream and configuration wires reach the spine down the middle channel and over the
tiles on M7, which the tiles leave free.


5 Test
======

``scan_en`` enables scan shift and the test enable of every clock gate. The engine
has 108 scan chains on ``scan_in`` and ``scan_out``, listed below. Chain k of tile t
(``u_tile<t>``) uses ``scan_in[12t + k]`` and ``scan_out[12t + k]``. Scan shift runs
``clk`` at 200 MHz, so the ``axil_clk`` chain shifts at 100 MHz.

================  ==================  ============  ================================
Chains            Indices             Clock         Flops a chain, run 07
================  ==================  ============  ================================
12 in tile t      12t to 12t + 11     ``clk``       452 to 477 (limit 500)
11 of the top     96 to 106           ``clk``       475 to 485 (limit 500)
1 of the top      107                 ``axil_clk``  70 (limit 250)
================  ==================  ============  ================================

In release 1.1 the 16 flops of RESULTS stand in chain 106, which then holds 491 flops
(run 09), between ``u_feeder.gen_copy[3].bits_x_q[9]`` and
``u_feeder.gen_copy[3].lambda_q[5]``.

Chip integration must hold ``scan_en`` low in the functional mode, where the
sign-off holds it at 0. It may change only while ``clk`` runs at the shift rate. In
the shift mode ``scan_en``, ``scan_in`` and every other input take a budget of
1.5 ns of the 5 ns period, and outputs the same. In run 07 the shift mode gave
``scan_en`` +2,417.6 ps of setup slack.

``scan_out`` has no defined value while ``scan_en`` is low, and chip integration
must sample it only while shifting. The functional constraints of release 1.4 make
setup false from ``scan_in`` and to ``scan_out`` (their hold stays timed), since
with ``scan_en`` low no register takes ``scan_in``, which ``make check-scan-in``
proves on both routed levels (specification, section 7.3). Both scan links are
timed in the shift mode alone.


6 Views handed over
===================

``make handoff`` collects the views of both levels in ``build/handoff/<level>/`` and
lists each file with its SHA-256 sum in ``build/handoff/MANIFEST.txt``, which
``sha256sum -c`` checks from that folder. It hands over release 1.5, the tile and
the top with their spares. The manifest names the release and the build folder of
each level. The views of release 1.5 come from run 27. Release 1.4 is handed over
from a checkout of commit 6e3021f (run 24), release 1.3 from a checkout of commit
01d9f9b (run 15), release 1.2 from a checkout of commit 7bffb24 (run 12), and
releases 1.0 and 1.1 from a checkout
of commit 3d0ba9f (``make handoff`` there gives 1.1, ``make handoff
HANDOFF_RELEASE=1.0`` gives 1.0), whose views of run 10 went with run records 09
and 10. Each level hands over the files below.

==========================  ==========================  ==============================================
File                        Corner                      Rests on
==========================  ==========================  ==============================================
``<level>.gds``                                         routed layout, the top's holding the tile's
                                                        layout and an empty cell for each SRAM
``<level>.lef``                                         abstract of the routed level, pins and
                                                        blockages
``<level>.v``                                           routed netlist without taps and fillers
``<level>_slow.lib``        SS, 0.63 V, 100 C           routed level and its SPEF
``<level>_typical.lib``     TT                          routed level and its SPEF
``<level>_fast.lib``        FF                          routed level and its SPEF
``<level>.spef``            one set, every corner       the flow's extraction of the routed level
``<level>_func_<c>.sdc``    ``slow``, ``typical``,      the level's functional constraints on the
                            ``fast``                    routed level and its SPEF, ``scan_en`` at 0
``<level>_shift_<c>.sdc``   ``slow``, ``typical``,      the level's shift constraints on the routed
                            ``fast``                    level and its SPEF
``<level>_spares.txt``                                  every spare cell with its master, kind,
                                                        region, centre and orientation (new in 1.3)
==========================  ==========================  ==============================================

The top's timing models and SDC files rest on the tile's timing models, and on the
SRAM's view (``fakeram_256x64``), which has a typical corner only. That view stands
in at every corner with a 10 % derate, so every arc through an SRAM is an estimate.
The SRAM is an empty cell in the top's GDS, so its layout must be merged by chip
integration.

Each timing model is written in a session of its own, from a copy of the functional
constraints without ``set_driving_cell``, since the clock port's driving cell would
add its delay to every arc. The kit's extraction rules hold a single process corner,
so one SPEF file serves every corner. The top's SPEF holds the top's own nets, and a
flat analysis reads each tile's SPEF with ``read_spef -path`` for its instance
(``u_tile0`` to ``u_tile7``).

The SDC files are written by the timer from the routed database and its SPEF, with
the constraints read as sign-off reads them. Every port delay is a number counted
from the clock edge at the clock port. A ``-max`` delay includes the late clock
arrival at the port's register and a ``-min`` delay the early one. The arrival
differs by corner, so each file must be read with the timing views of its own
corner. The register and its arrivals are listed at the head of each file.

``make readback`` reads the folder as chip integration would. It checks the
manifest, times each level from its netlist, SPEF and SDC alone, setup at the slow
corner and hold at the fast one, both at the typical corner, one session for each
mode and corner, and holds each level's LEF outline and pins to its GDS. Sign-off
times no typical corner, so the typical files are held to a positive slack alone.
On the release 1.0 views of run 07 it gave the slack below.

==============  =====  ==========================  ==========================
Level           Mode   Setup, SS (sign-off)        Hold, FF (sign-off)
==============  =====  ==========================  ==========================
``sad_tile``    func   +25.6 ps (+30.5 ps)         +8.9 ps (+8.4 ps)
``sad_tile``    shift  +2,658.9 ps (+2,671.7 ps)   +8.9 ps (+8.4 ps)
``callao_ime``  func   +8.3 ps (+4.8 ps)           +10.3 ps (+10.1 ps)
``callao_ime``  shift  +1,602.1 ps (+1,625.5 ps)   +10.3 ps (+10.1 ps)
==============  =====  ==========================  ==========================

On the release 1.1 views of run 10 it gave the slack below. The typical corner gave
setup +121.1 ps and hold +19.3 ps at the top, and +132.4 ps and +15.7 ps in the
tile, in the functional mode.

==============  =====  ==========================  ==========================
Level           Mode   Setup, SS (sign-off)        Hold, FF (sign-off)
==============  =====  ==========================  ==========================
``sad_tile``    func   +25.6 ps (+30.5 ps)         +8.9 ps (+8.4 ps)
``sad_tile``    shift  +2,658.9 ps (+2,671.7 ps)   +8.9 ps (+8.4 ps)
``callao_ime``  func   +5.6 ps (+3.3 ps)           +10.3 ps (+10.1 ps)
``callao_ime``  shift  +1,602.2 ps (+1,624.0 ps)   +10.3 ps (+10.1 ps)
==============  =====  ==========================  ==========================

On the release 1.2 views of run 12 it gave the slack below. The typical corner
gave setup +145.9 ps and hold +24.8 ps at the top in the functional mode.

==============  =====  ==========================  ==========================
Level           Mode   Setup, SS (sign-off)        Hold, FF (sign-off)
==============  =====  ==========================  ==========================
``sad_tile``    func   +25.6 ps (+30.5 ps)         +8.9 ps (+8.4 ps)
``sad_tile``    shift  +2,658.9 ps (+2,671.7 ps)   +8.9 ps (+8.4 ps)
``callao_ime``  func   +39.1 ps (+43.4 ps)         +15.2 ps (+15.1 ps)
``callao_ime``  shift  +1,766.8 ps (+1,794.3 ps)   +15.2 ps (+15.1 ps)
==============  =====  ==========================  ==========================

On the release 1.3 views of run 15 it gave the slack below. The typical corner
gave setup +151.3 ps and hold +18.4 ps at the top in the functional mode.

==============  =====  ==========================  ==========================
Level           Mode   Setup, SS (sign-off)        Hold, FF (sign-off)
==============  =====  ==========================  ==========================
``sad_tile``    func   +27.9 ps (+33.1 ps)         +7.9 ps (+7.7 ps)
``sad_tile``    shift  +2,528.9 ps (+2,547.2 ps)   +7.9 ps (+7.7 ps)
``callao_ime``  func   +33.2 ps (+34.6 ps)         +12.6 ps (+11.9 ps)
``callao_ime``  shift  +1,816.9 ps (+1,836.0 ps)   +12.6 ps (+11.9 ps)
==============  =====  ==========================  ==========================

On the release 1.4 views of run 24 it gave the slack below in the functional mode.

==============  =====  ==========================  ==========================
Level           Mode   Setup, SS (sign-off)        Hold, FF (sign-off)
==============  =====  ==========================  ==========================
``sad_tile``    func   +36.3 ps (+38.4 ps)         +7.3 ps (+7.0 ps)
``callao_ime``  func   +90.2 ps (+85.0 ps)         +9.4 ps (+9.1 ps)
==============  =====  ==========================  ==========================

On the release 1.5 views of run 27 it gave the slack below. The tile's views are
release 1.4's. The typical corner gave setup +181.6 ps and hold +15.4 ps at the top
in the functional mode.

==============  =====  ==========================  ==========================
Level           Mode   Setup, SS (sign-off)        Hold, FF (sign-off)
==============  =====  ==========================  ==========================
``sad_tile``    func   +36.3 ps (+38.4 ps)         +7.3 ps (+7.0 ps)
``sad_tile``    shift  +1,164.4 ps (+1,192.2 ps)   +7.3 ps (+7.0 ps)
``callao_ime``  func   +80.8 ps (+80.9 ps)         +9.4 ps (+9.4 ps)
``callao_ime``  shift  +1,952.3 ps (+1,959.0 ps)   +9.4 ps (+9.4 ps)
==============  =====  ==========================  ==========================

The layout comparison of run 07 printed these lines, and runs 10, 12, 15 and 27 the
same::

    LAYOUT sad_tile   LEF 89.424 x 92.880 um, 629 pins; GDS box 89.424 x 92.880 um,
    boundary 89.424 x 92.880 um, 629 label names in 629 texts
    LAYOUT callao_ime LEF 391.824 x 270.000 um, 519 pins; GDS box 391.824 x 270.000 um,
    boundary 391.824 x 270.000 um, 519 label names in 527 texts

The handed-over SPEF is the flow's extraction and not sign-off's own, so the
read-back's setup slack differs from sign-off's. On run 06's layout, with sign-off's
parasitics in place of the SPEF, the same read-back gave sign-off's functional
setup slack exactly.


7 Timing at sign-off
====================

The timing figures of run 07 are listed below, at SS for setup and at FF for hold,
with extracted parasitics and 5 % OCV. Flat timing reads both levels' routed
netlists and parasitics in one session.

=================================  =================  =================
Analysis                           Setup, SS          Hold, FF
=================================  =================  =================
``sad_tile`` sign-off              +30.5 ps           +8.4 ps
``callao_ime`` sign-off            +4.8 ps            +10.1 ps
Flat, both levels                  +6.6 ps            +8.4 ps
=================================  =================  =================

Release 1.1 (run 09) gave the figures below. The tile is that of release 1.0.

=================================  =================  =================
Analysis                           Setup, SS          Hold, FF
=================================  =================  =================
``callao_ime`` (ECO) sign-off      +3.3 ps            +10.1 ps
Flat, ECO top and tiles            +6.4 ps            +8.4 ps
=================================  =================  =================

Release 1.2 (run 11) gave the figures below. The tile is that of release 1.0.

=================================  =================  =================
Analysis                           Setup, SS          Hold, FF
=================================  =================  =================
``callao_ime`` sign-off            +43.4 ps           +15.1 ps
Flat, top and tiles                +20.4 ps           +8.4 ps
=================================  =================  =================

Release 1.3 (run 14) gave the figures below, the tile's own among them.

=================================  =================  =================
Analysis                           Setup, SS          Hold, FF
=================================  =================  =================
``sad_tile`` sign-off              +33.1 ps           +7.7 ps
``callao_ime`` sign-off            +34.6 ps           +11.9 ps
Flat, top and tiles                +33.0 ps           +7.8 ps
=================================  =================  =================

The sign-off analyses no crosstalk delay and no glitch noise. The router's own
coupling-aware timing of the routed 1.3 top gives -160.3 ps of setup at SS and
+10.3 ps of hold at FF, where the sign-off's timing gives +34.6 and +11.9 ps
(``make report-coupling``, specification, section 17.8).


8 Estimates and open items
==========================

The following figures and checks are limited, and are marked so wherever they
appear.

* ``fakeram_256x64`` has a typical timing view only, which stands in at every corner
  with a 10 % derate. Every timing figure on a path through an SRAM is an estimate.
* The IR drop and power analyses take 4 mW for each SRAM, so the top's drop and
  power are estimates.
* ASAP7 has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins and
  extracts no device, and the DRC deck judges a sample of windows.
* The skew limit between ``clk`` and ``axil_clk`` (section 2) and the bump
  requirement (section 1.1) are conditions on the chip that the engine's sign-off
  assumes and cannot check.
* The testbench's remaining weaknesses and the surviving mutants are listed in the
  specification, section 12.4.
* The sign-off analyses no crosstalk. Under the router's coupling-aware timing
  the 1.3 top misses setup at SS by far (section 7), and this is open. Glitch
  noise is analysed by no tool here.
* In releases 1.0 and 1.1 the ``axil_clk`` registers are reached about 290 ps
  before the ``clk`` registers at SS. Release 1.2 balances the two trees, which
  moves the AXI4-Lite timing at the pins (section 2.1).

9 Spare cells (new in 1.3)
==========================

Release 1.3 carries spare cells in the base layers of both levels, so that a later
change of a few gates and flops can be made in the metal layers alone. The LEF
outlines, pins and pin order of both levels are those of release 1.2, which the
sign-off's ``frozen`` check holds against each level's start (runs 14 and 15), so
the chip's floorplan and routing to the engine are unchanged.

Every spare is an ordinary instance of the hand-off netlist (``<level>.v``), named
``spare_<region>_<NN>_<role>``, with each input on its cluster's tie net
(``spare_<region>_<NN>_low0`` or ``low1``, driven by a TIELOx1) and each output
unconnected. The spare flops' clock pins are tied low as well, so the spares draw
leakage only and stand in no clock tree and no scan chain. Each level's folder of
the hand-off holds ``<level>_spares.txt``, which lists every spare with its master,
kind, region, centre and orientation. The spares are placed and fixed, and no tool
of the chip's flow may size, move or remove them.

The spares of release 1.5 (runs 26 and 27) are listed below. The tile's are
release 1.4's. Some clusters carry a reserve, a gate or flop more, so that each
design case still holds once any one spare is used (specification, section 18.10):
29 of the tile's 32 clusters carry an INVx1 and an SDFHx1, and 36 of the top's 72
an SDFHx1.

==============  ========  =====  =====  ===========  ====  ========================
Level           Clusters  Gates  Flops  Clock gates  Ties  Regions
==============  ========  =====  =====  ===========  ====  ========================
``sad_tile``    32        285    61     2            64    7 (specification, 17.4)
``callao_ime``  72        720    180    12           144   16 (specification, 17.4)
==============  ========  =====  =====  ===========  ====  ========================

Gates are LVT INVx1, INVx2, NAND2x1, NAND2x2, NOR2x1, AOI22x1, OAI22x1 and XOR2x2,
and at the top also NOR2x2 and BUFx2. Flops are SDFHx1 (LVT), and clock gates
ICGx1 (LVT). A used spare flop takes the clock of the logic that it joins, a data
bit the gated leaf of its stage and a control or status bit that must reset an
ungated leaf (specification, section 17.6). A used spare flop joins a scan chain
through its scan pins, and a used clock gate takes ``scan_en`` on its test enable.
A metal-only change on release 1.3 is signed off with the ``frozen`` check's
``base_layers`` kept against release 1.3's layout.

10 Crosstalk (new in 1.4)
=========================

Release 1.4's repairs time with the router's coupling-aware timer at both levels
(specification, section 18). The sign-off times no crosstalk, so chip integration
must time the crosstalk delay of the wires that it adds and of the wires that run
beside the engine's own.

The SPEF of each level keeps its couplings as capacitors between named nets, so
that a crosstalk analysis at the chip can pair each victim with its aggressors. A
timer that reads the file without crosstalk analysis grounds them, which gives the
plain figures of section 7.

The tiles are routed on M1 to M6 and the top on M1 to M7, with the grid on M8 and
M9. A chip wire must not cross the engine below M8, and a chip wire on M8 or M9
over the engine is a neighbour of the top's M7 wires that neither level's
extraction holds. Coupling between the top's wires and a tile's wires below them is
also in neither level's extraction, and was not measured.

The top routes over the tiles on M7 alone, 3,251 um of it in run 18, besides the
short M3 and M5 stubs into the tiles' pins at their edges. Those M7 wires run over
the tiles' M6 and M5 and are coupled to them in neither level's extraction. Beside
the tiles, the spine's wires on M4 to M6 run along the tiles' edges and into their
pins, and the tile's extraction holds none of them.

The engine's own closure under coupling has these limits (specification, section
18.6). The tiles' pins are held to the split of the period between the levels
(specification, section 10.6) in both levels' plain and coupled timing, and flat
timing with both levels' couplings passes. In flat timing, however, the couplings
of the top's clock nets push the tiles' own paths 5 to 30 ps further than the
tile's own session sees, and the tiles keep little margin for it. A chip-level
crosstalk analysis should therefore read both levels' SPEF flat rather than time
the top through the tile's views.
