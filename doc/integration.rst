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

Paths between ``clk`` and ``axil_clk`` are timed as synchronous paths, with an
allowance of 40 ps for setup and for hold for the skew between the two clock pins.
Chip integration must keep the skew between the ``clk`` and ``axil_clk`` pins of each
engine within 40 ps, at every corner and in both modes. A larger skew is not covered
by the engine's timing sign-off.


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

The engine sustains one block every 156 cycles when the streams keep up, and needs
at most 185 cycles a block for 2160p50 luma. A new block row costs about 128 cycles
of fill.


4 Test
======

``scan_en`` enables scan shift and the test enable of every clock gate. The engine has
108 scan chains on ``scan_in`` and ``scan_out``: 12 for each tile (indices 12t to
12t + 11), 11 for the top on ``clk`` (96 to 106) and 1 on ``axil_clk`` (107). A chain
holds at most 500 flops, or 250 on ``axil_clk``. Scan shift runs at 200 MHz.


5 Placement
===========

The top is about 354 x 234 um, with the reference and block streams on the north
edge, the result stream and the AXI4-Lite port on the south edge, and the scan ports
on the east and west edges. The top routes on M1 to M7 and carries its power grid on
M8 and M9. The static IR drop inside the engine is limited to 2 % at the top and 1 %
in each tile, of the chip's 3 % per rail.


6 Views handed over
===================

The views below are handed over for each level (``sad_tile`` and ``callao_ime``),
with the run records of the layout that produced them.

=====================  ==================================================
View                   Content
=====================  ==================================================
GDS                    layout
LEF                    abstract with pins and blockages
Liberty                timing model at the slow and fast corners
Netlist                routed Verilog netlist
SPEF                   extracted parasitics
SDC                    constraints for the ``func`` and ``shift`` modes
=====================  ==================================================


7 Estimates
===========

The following figures rest on estimates and are marked so wherever they appear.

* The floorplan sizes (tile about 81 x 81 um, top about 354 x 234 um, spine 70 to
  75 um) are the plan's first estimate until they are replaced from the first
  synthesis.
* The SRAM macro (``fakeram_256x64``) has an abstract model with a typical timing
  view only. Timing through it carries a larger derate than the cells, and every
  timing and IR-drop figure that involves it is an estimate.
* The IR drop analysis takes 4 mW for each SRAM macro.
* The throughput of 175.9 cycles a block for the testbench's sustained run is the
  reference model's estimate. The measured figure is the testbench's.
