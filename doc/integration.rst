============================
CALLAO-IME Integration Notes
============================

CALLAO-IME (``callao_ime``) is an integer motion search engine hardened on ASAP7 at
1.2 GHz, with eight hardened SAD tiles (``sad_tile``) and eight SRAM macros. The chip
places four engines, one per 2160p50 stream. These notes list what chip integration
must provide and what it receives. Ports, registers and timing at the ports are
defined in the interface document (``doc/interface.rst``).


1 Clocks
========

The engine takes two clock pins. ``clk`` is the core clock, 833 ps in functional mode
and 5 ns in scan shift. ``axil_clk`` must be ``clk`` divided by 2, generated outside
the engine, with its rising edges on rising edges of ``clk``, in both modes.

Paths between ``clk`` and ``axil_clk`` are timed as synchronous paths. Their clock
uncertainty is 65 ps for setup and 48 ps for hold in both modes, which is 40 ps more
than each clock's own and allows for skew between the two clock pins. Chip
integration must keep the skew between the ``clk`` and ``axil_clk`` pins of each
engine within 40 ps, at every corner and in both modes. A larger skew is not covered
by the engine's timing sign-off. The two clock pins stand side by side in the middle
of the south edge to make this easier.


2 Resets
========

``rst_n`` resets the core domain and ``axil_rst_n`` the configuration domain. Both
are active low and asynchronous at the pin, and each is synchronized inside the
engine. The pins must be held low for at least 4 ``clk`` cycles (``rst_n``) and
4 ``axil_clk`` cycles (``axil_rst_n``), and each clock must run during its reset.

Either reset can be used alone. A core reset empties the window and drops every
block and result in the engine, and the host then restarts the reference stream at
row 0 of column 0 and the block stream at a command beat. LAMBDA and WEIGHT keep
their values. A configuration reset returns LAMBDA and WEIGHT to their reset values
and drops an AXI4-Lite transfer in progress, and the core keeps the values that it
has already taken. Counting the first edge at which the pin is sampled at its new
level as edge 1, the ports of a domain complete no transfer after edge 2 of the
assertion, and can complete one again from edge 5 of the release.


3 Streams and registers
=======================

The three streams use a valid/ready handshake on ``clk`` with 64-bit data. The
reference stream carries the window, one row of one word column a beat, 64 beats a
column, in ring order from column 0. The block stream carries a command beat and 8
block rows for each block. The result stream returns one beat for each block, in
command order. The configuration port is AXI4-Lite on ``axil_clk`` with 32-bit data,
one write and one read outstanding at most, and the registers LAMBDA (0x00), WEIGHT
(0x04) and STATUS (0x08).

The engine searches a block in 156 cycles, and needs at most 185 cycles a block for
2160p50 luma. A new block row costs about 128 cycles of fill. The testbench's
workload run, which changes block row once in 36 blocks, measured 160.09 cycles a
block.


4 Test
======

``scan_en`` enables scan shift and the test enable of every clock gate. The engine has
108 scan chains on ``scan_in`` and ``scan_out``, listed below. Scan shift runs at
200 MHz, and the ``axil_clk`` chain shifts at 100 MHz.

================  ==================  ============  ==========================
Chains            Indices             Clock         Flops a chain
================  ==================  ============  ==========================
12 in each tile   12t to 12t + 11     ``clk``       466 to 468 (limit 500)
11 of the top     96 to 106           ``clk``       475 to 485 (limit 500)
1 of the top      107                 ``axil_clk``  70 (limit 250)
================  ==================  ============  ==========================


5 Placement
===========

The engine is 409.104 x 274.320 um, two rows of four tiles of 93.744 x 95.040 um
either side of a spine that holds the SRAMs and the top's own logic. The spine's
height is derived from the wires that cross it, so a later layout can change the
die's height, and the run record of the layout handed over gives the figure. The
ports are placed by interface, as listed below.

=======  ====================================================================  ==========
Edge     Ports                                                                 Layers
=======  ====================================================================  ==========
North    ``ref_`` and ``blk_``, centred over the middle channel                M5, M7
South    ``res_``, ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n`` and         M5, M7
         ``s_axil_``, with the clock pins over the middle channel
West     scan ports nearer the west edge, and ``scan_en``                      M4, M6
East     scan ports nearer the east edge                                       M4, M6
=======  ====================================================================  ==========

The top routes on M1 to M7 and carries its power grid on M8 and M9, with its supply
pins on the M9 straps. The IR drop analysis feeds each rail through pads 50.4 um
apart on M9, which stand for the chip's bumps. The static IR drop inside the engine
is limited to 2 % at the top and 1 % in each tile, of the chip's 3 % per rail.


6 Views handed over
===================

``make handoff`` collects the views of both levels (``sad_tile`` and ``callao_ime``)
in ``build/handoff/<level>/`` and lists each file with its SHA-256 sum in
``build/handoff/MANIFEST.txt``, which ``sha256sum -c`` checks from that folder. The
views go with the run records of the layout that produced them. The routed DEF stays
in ``build/<level>/final/``. Each level hands over the files below.

==========================  =================================================================
File                        Content
==========================  =================================================================
``<level>.gds``             layout (``make gds-<level>``), the top's holding the tile's
                            layout and an empty cell for each SRAM
``<level>.lef``             abstract with pins and blockages (``make views-<level>``)
``<level>.v``               routed Verilog netlist without taps and fillers
``<level>_slow.lib``        timing model at SS, written alone in its own session
``<level>_typical.lib``     timing model at TT, written alone in its own session
``<level>_fast.lib``        timing model at FF, written alone in its own session
``<level>.spef``            parasitics of the routed level (``make spef-<level>``)
``<level>_func_<c>.sdc``    constraints of the functional mode at corner ``<c>`` (``slow``,
                            ``typical``, ``fast``), ``scan_en`` held at 0
``<level>_shift_<c>.sdc``   constraints of the scan shift mode at corner ``<c>``
==========================  =================================================================

The timing models are written from a run-time copy of the functional constraints
without ``set_driving_cell``, since the driving cell of the clock port would add its
delay to every arc of the model. With several corners loaded in one session, every
model would take the slow corner's clock-to-output delays, which hides hold misses
at the next level. The kit's extraction rules hold a single process corner, so one
SPEF file serves the slow, typical and fast corners. The top's SPEF holds the top's
own nets, and a flat analysis reads each tile's SPEF with ``read_spef -path`` for
its instance (``u_tile0`` to ``u_tile7``).

The project's own constraints count each port budget from the clock arrival at a
register near the mean of the level's tree, through a procedure of the sign-off
installation. The handed-over SDC files need no such procedure. They are written by
the timer from the routed database and its SPEF (``make sdc-<level>``), with the
constraints read as sign-off reads them, and every port delay is a number counted
from the clock edge at the clock port. A ``-max`` delay includes the late clock
arrival at that register and a ``-min`` delay the early one. The arrival differs by
corner, so each corner has its own file, to be read with the timing views of the same
corner. The register and its arrivals are listed at the head of each file.

``make readback`` reads the folder as chip integration would. It checks the manifest,
times each level from its netlist, SPEF and SDC alone, setup at the slow corner and
hold at the fast one, in one session for each mode and corner (the top with the tile's
timing models and the kit's SRAM view). It then holds each level's LEF size and pins
to its GDS. On the views of the signed-off layouts it gave
the slack below, in ps, against the sign-off figures.

==========  =====  ==================  ==================  ==================  ==================
Level       Mode   Setup, SS           Sign-off setup, SS  Hold, FF            Sign-off hold, FF
==========  =====  ==================  ==================  ==================  ==================
sad_tile    func   10.5                15.9                11.1                10.6
sad_tile    shift  2985.0              2961.8              18.7                10.6
callao_ime  func   8.4                 22.2                12.6                12.4
callao_ime  shift  3077.6              3075.4              12.6                12.4
==========  =====  ==================  ==================  ==================  ==================

The setup differences in the functional mode come from the parasitics. The handed-over
SPEF is the flow's extraction, and with sign-off's own parasitics in its place the same
read-back gives sign-off's 15.9 and 22.2 ps exactly. In the tile's shift mode the timer
gives 2978.3 ps of setup and 18.7 ps of hold with the project's own constraints too, so
the shift mode is held to positive slack only. Both LEF outlines equal the GDS boundary
(93.744 x 95.040 um and 409.104 x 274.320 um), and the 629 pins of the tile and 519 of
the top each have a label of the same name in the GDS.


7 Estimates
===========

The following figures rest on estimates and are marked so wherever they appear.

* The SRAM macro (``fakeram_256x64``) has an abstract model with a typical timing
  view only, which stands in at every corner with a 10 % derate. Every timing figure
  on a path through it is an estimate.
* The IR drop and power analyses take 4 mW for each SRAM macro.
* The top's static IR drop (1.40 % on VDD and 1.46 % on VSS, limit 2 %) comes from
  its first placement, with each tile taken at 10 mW, and stays an estimate until a
  sign-off run of the top gives it. The tile's own sign-off gives 16.4 mW and a drop
  of 0.20 %.
* The reference model's cycle counts for the test cases are estimates. The measured
  throughput is the testbench's.
