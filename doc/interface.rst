==========================
CALLAO-IME Interface
==========================

CALLAO-IME (module ``callao_ime``) is an integer motion search engine. It keeps a
128 x 64-sample search window of reference luma in raw and weighted copies, takes
8 x 8 blocks with a search command, scores 2,048 integer positions of each block
against both copies, and returns the position of least rate-constrained cost. This
document defines what is seen at its ports and registers, and at the ports of its
hardened tile ``sad_tile``. The specification (``doc/specification.rst``) describes
how the engine does it. It covers releases 1.0 and 1.1, which differ only in the
RESULTS register of section 4.3 (new in 1.1). The ports and every other rule are the
same in both.


1 Clocks
========

The engine has two clocks. ``clk`` runs the streams, the window and the tiles.
``axil_clk`` runs the configuration registers and is ``clk`` divided by 2 outside
the engine, with its rising edges on rising edges of ``clk``. The two are
synchronous, and every path between them is timed.

The clock figures are listed below.

=============  ============  ==============  ==========================================
Clock          ``func``      ``shift``       Notes
=============  ============  ==============  ==========================================
``clk``        833 ps        5.0 ns          core clock, 1.2 GHz in ``func``
``axil_clk``   1,666 ps      10.0 ns         ``clk`` divided by 2, rising edges aligned
=============  ============  ==============  ==========================================

Paths between ``clk`` and ``axil_clk`` are timed with an allowance of 40 ps, for
setup and for hold, for skew between the two clock pins. Chip integration must keep
the skew between the ``clk`` and ``axil_clk`` pins within 40 ps in both modes.


2 Top-level ports
=================

Every stream port is sampled and driven on the rising edge of ``clk``, and every
``s_axil_`` port on the rising edge of ``axil_clk``. The ports of ``callao_ime`` are
listed below.

======================  =====  ======  ============  ====================================================
Port                    Dir    Width   Clock         Function
======================  =====  ======  ============  ====================================================
``clk``                 in     1                     core clock
``rst_n``               in     1                     core reset, active low, asynchronous at the pin
``axil_clk``            in     1                     configuration clock
``axil_rst_n``          in     1                     configuration reset, active low, asynchronous at the pin
``ref_data``            in     64      ``clk``       reference beat, 8 samples of one row of one word column
``ref_valid``           in     1       ``clk``
``ref_ready``           out    1       ``clk``
``blk_data``            in     64      ``clk``       command beat, then 8 block-row beats
``blk_valid``           in     1       ``clk``
``blk_ready``           out    1       ``clk``
``res_data``            out    64      ``clk``       result beat
``res_valid``           out    1       ``clk``
``res_ready``           in     1       ``clk``
``s_axil_awaddr``       in     8       ``axil_clk``  write address
``s_axil_awvalid``      in     1       ``axil_clk``
``s_axil_awready``      out    1       ``axil_clk``
``s_axil_wdata``        in     32      ``axil_clk``  write data
``s_axil_wstrb``        in     4       ``axil_clk``  byte enables, honoured
``s_axil_wvalid``       in     1       ``axil_clk``
``s_axil_wready``       out    1       ``axil_clk``
``s_axil_bresp``        out    2       ``axil_clk``  always 00 (OKAY)
``s_axil_bvalid``       out    1       ``axil_clk``
``s_axil_bready``       in     1       ``axil_clk``
``s_axil_araddr``       in     8       ``axil_clk``  read address
``s_axil_arvalid``      in     1       ``axil_clk``
``s_axil_arready``      out    1       ``axil_clk``
``s_axil_rdata``        out    32      ``axil_clk``  read data
``s_axil_rresp``        out    2       ``axil_clk``  always 00 (OKAY)
``s_axil_rvalid``       out    1       ``axil_clk``
``s_axil_rready``       in     1       ``axil_clk``
``scan_en``             in     1                     scan shift enable, also the test enable of every clock gate
``scan_in``             in     108                   scan chain inputs
``scan_out``            out    108                   scan chain outputs, tied low in RTL and stitched by the flow
======================  =====  ======  ============  ====================================================

The scan ports carry 12 chains for each tile and 12 for the top. Chain k of tile t
uses ``scan_in[12*t + k]`` and ``scan_out[12*t + k]``. Indices 96 to 106 are the
top's chains on ``clk`` and index 107 is its chain on ``axil_clk``. A chain holds at
most 500 flops, or 250 on ``axil_clk``. The first synthesis set these counts, from
5,325 top flops on ``clk`` and 70 on ``axil_clk``.

While ``scan_en`` is low, ``scan_out`` carries no defined value, and no register
takes ``scan_in``. ``scan_out`` must be sampled only while shifting, and both scan
links are timed in the shift mode alone (specification, section 7.3).


3 Streams
=========

3.1 Handshake
-------------

The three streams use one valid/ready handshake. A beat is transferred at a rising
edge of ``clk`` at which valid and ready are both high. A source that raises valid
holds it, and holds its data, until the beat is transferred. A source never waits
for ready before raising valid. Sample j of a 64-bit beat is bits [8j+7:8j], and
sample 0 is the leftmost (lowest) column.

3.2 Reference stream
--------------------

The reference stream fills the window. Each beat is the 8 samples of one row of one
word column, so a word column takes 64 beats, rows 0 to 63 top to bottom. Columns
follow ring order 0, 1, ..., 15, 0, 1, ... and the first beat after a core reset is
row 0 of column 0. There is no side band.

Each sample is written to the raw copy as it arrives and to the weighted copy as::

    weighted = Clip(0, 255, ((s * w + 2^(d-1)) >>> d) + o)

where s is the sample (0 to 255), w and o are signed 8-bit, d is 0 to 7, ``>>>`` is
an arithmetic shift (rounding towards minus infinity), and the term 2^(d-1) is left
out when d = 0. The values w, o and d are taken from the WEIGHT register at the
transfer of row 0 of a column and apply to all 64 rows of that column.

``ref_ready`` is low only in these cases:

* the write queue is full (4 entries, counting beats still in the weighting
  pipeline),
* the next beat is row 0 of a column that is not EMPTY (section 5),
* the core domain is in reset (section 7).

Because ``ref_ready`` is registered, it can also stay low for one cycle after the
first two conditions end.

3.3 Block stream
----------------

A block is 9 beats: a command beat, then block rows 0 to 7, each with 8 samples
(sample 0 leftmost). Lambda is taken from the LAMBDA register at the transfer of the
command beat. The command beat holds the fields below.

=======  ===========  ==========================================================================
Bits     Field        Meaning
=======  ===========  ==========================================================================
3:0      ORG_COL      word column of the search region's left edge (0 to 15)
9:4      ORG_ROW      window row of the search region's top (0 to 63)
13:10    RELEASE      word columns, from ORG_COL upward (mod 16), that become EMPTY after the
                      block's last read (0 to 9 in normal use, see 5.2)
25:14    ORG_MVX      signed integer-pel horizontal vector of candidate dx = 0
37:26    ORG_MVY      signed integer-pel vertical vector of candidate dy = 0
50:38    PMVX         signed quarter-pel predicted vector, horizontal
63:51    PMVY         signed quarter-pel predicted vector, vertical
=======  ===========  ==========================================================================

The search region is 71 samples wide (window columns 8 * ORG_COL to 8 * ORG_COL + 70,
modulo 128) and 39 rows high (window rows ORG_ROW to ORG_ROW + 38, modulo 64). It
spans the nine word columns ORG_COL to ORG_COL + 8 (mod 16). Candidate (dx, dy), with
dx 0 to 63 and dy 0 to 31, places the block's top-left sample at region column dx and
region row dy, and has the vector (ORG_MVX + dx, ORG_MVY + dy).

The engine holds two blocks, one searching and one loaded. ``blk_ready`` is low only
while both block buffers hold a complete block, or while the core domain is in reset.
A buffer holds its block from the transfer of the block's last row until the edge
before the block's last read, so the next command beat can be transferred at the edge
of that read.

3.4 Cost
--------

Each candidate is scored in both copies, reference index ``ref`` 0 (raw) and 1
(weighted). With SAD the sum of absolute differences over the 64 samples::

    mvd_x = 4 * (ORG_MVX + dx) - PMVX
    mvd_y = 4 * (ORG_MVY + dy) - PMVY
    se_len(v) = 2 * floor(log2(k + 1)) + 1, with k = 2v - 1 for v > 0 and k = -2v otherwise
    bits = se_len(mvd_x) + se_len(mvd_y) + (1 for ref 0, 3 for ref 1)
    cost = min(2^20 - 1, SAD + ((lambda * bits + 8) >> 4))

The product lambda * bits is formed exactly before the shift. The best candidate is
the least of the key {cost, ref, dy, dx}, compared as one unsigned number in that
order, so equal costs go to ref 0, then to the smaller dy, then to the smaller dx.

3.5 Result stream
-----------------

The engine returns one result beat for each block, in command order. The result beat
holds the fields below.

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
19:0     COST      cost of the best candidate
33:20    SAD       SAD of the best candidate (14 bits)
34       REF       reference index of the best candidate (0 raw, 1 weighted)
47:35    MVX       signed 13-bit integer-pel vector, ORG_MVX + dx
60:48    MVY       signed 13-bit integer-pel vector, ORG_MVY + dy
63:61              zero
=======  ========  ================================================================

The output queue has two slots. A block takes one when it starts and frees it when
its result is transferred. A block starts only when a slot is free, so a search is
never stopped by ``res_ready``. While ``res_ready`` is low the output queue fills,
later blocks wait before they start, and ``blk_ready`` then falls.

3.6 Timing of a block
---------------------

A search reads the region row by row, one row a cycle, in four strips of 39 rows,
and takes 156 cycles without a stop. A block that is loaded and whose columns are
FILLED can start in the cycle after the previous block's last read, so blocks can
follow each other every 156 cycles while the streams keep up. The result reaches
``res_data`` at most 17 cycles after the block's last read, with ``res_ready`` high
(the design takes 11).


4 Configuration registers
=========================

4.1 AXI4-Lite behaviour
-----------------------

The registers are on a 32-bit AXI4-Lite slave on ``axil_clk``, with 8-bit byte
addresses of which bits [1:0] are ignored. The write address and write data are
taken together, and the readies are registered. ``s_axil_awready`` and
``s_axil_wready`` rise together for one cycle at the first ``axil_clk`` edge at which
both valids are high and no write response is pending (``s_axil_bvalid`` low), so the
write is transferred at the next edge. ``s_axil_arready`` rises in the same way from
``s_axil_arvalid`` when no read response is pending (``s_axil_rvalid`` low). A ready
can therefore be high at edge 1 or 2 of a configuration reset (section 7.1) after a
master in reset has withdrawn its valid. The B or R response is valid from the edge
at which its address is transferred. One write and one read can be outstanding at
the same time. Every response is OKAY (00).

A register takes a written value at the edge at which the write address and data are
transferred, byte by byte as ``s_axil_wstrb`` enables. Read data is taken at the edge
at which the read address is transferred. Bits outside a register's fields are
ignored on writes and read as 0. Other addresses read as 0 and ignore writes.

4.2 Register map
----------------

The registers are listed below.

=======  ========  ======  ============  ====================================================
Addr     Name      Access  Reset         Fields
=======  ========  ======  ============  ====================================================
0x00     LAMBDA    RW      0x00000000    [11:0] lambda (unsigned)
0x04     WEIGHT    RW      0x00000001    [7:0] w (signed), [15:8] o (signed), [18:16] d
0x08     STATUS    RO      core state    see below
0x0C     RESULTS   RO      0 after a     [15:0] results transferred since the core reset,
                           core reset    modulo 2^16 (new in 1.1; reads 0 in 1.0)
=======  ========  ======  ============  ====================================================

Registers are decoded from address bits 7 to 2. Every address not listed, 0x10 to
0xFC, reads 0 and ignores writes in both releases.

STATUS shows the state of the core domain at the edge at which the read address is
transferred. Its fields are listed below.

=======  ============================================================================
Bits     Field
=======  ============================================================================
15:0     FILLED state of word columns 15 to 0 (bit c is column c)
19:16    column of the next reference beat
20       the column of the next reference beat is not EMPTY, whether or not a beat
         is offered
21       the next block is loaded and not all nine of its columns are FILLED,
         counting the running block's RELEASE columns as EMPTY, whether or not a
         search runs
22       a search is running, from the edge at which it starts through the edge of
         its last read
31:23    zero
=======  ============================================================================

4.3 RESULTS (new in 1.1)
------------------------

RESULTS counts the results transferred on the result stream, so that firmware can
see that an engine still makes progress. A result is counted at the ``clk`` edge at
which ``res_valid`` and ``res_ready`` are both high. Bits 15 to 0 hold the count
modulo 2^16 and bits 31 to 16 read 0. Writes are ignored. In release 1.0 the address
reads 0.

A read returns the count held at the edge at which the read address is transferred,
as STATUS does, so a result transferred at that same edge is seen by the next read.
Because ``axil_clk`` edges fall on every second ``clk`` edge, a result transferred at
the ``clk`` edge between two ``axil_clk`` edges is seen by a read at the next
``axil_clk`` edge.

The count belongs to the core domain and follows the core reset of section 7.1. The
edges of the core reset's assertion, counted in ``clk`` edges, act on it as listed
below.

===========================================  ==========================================
Event                                        Count
===========================================  ==========================================
Result transferred at edge 1 or 2            counted
Read transferred at or before edge 4         returns the count before the clear
Edge 4                                       cleared to 0
From edge 4 through edge 3 of the release    held at 0
First result after the release               counted from 0
===========================================  ==========================================

A result transferred at edge 2 of the assertion is therefore counted and then lost
with the count. The first read that must return 0 is the first one transferred
after edge 4. A pulse shorter than the minimum reset length clears the count in the
same way. A configuration reset alone leaves the count unchanged.


5 Window ownership and conflicts
================================

5.1 Column states
-----------------

Each of the 16 word columns is EMPTY or FILLED, and all are EMPTY after a core reset.
The fill writes only an EMPTY column and marks it FILLED after its row 63 is
written. A block starts only when all nine of its columns are FILLED. At the edge of
its last read, the RELEASE columns from ORG_COL upward become EMPTY. The start check
for the next block uses the states after that release, so a column released by the
running block already counts as EMPTY for the next block in the cycle of the last
read. A next block that needs a released column waits until the fill has written it
again.

Because a fill never writes a FILLED column and a block never starts on an EMPTY
one, the reference data that a block sees is fixed by the two streams alone: column
c holds, for block n, the fill of column c that follows the releases of c by blocks
0 to n-1. Expected results therefore do not depend on timing or on stalls.

5.2 Where requests meet
-----------------------

The outcome of every case in which two requests meet on one resource is listed
below.

===============================================  ==================================================================
Requests                                         Outcome
===============================================  ==================================================================
Fill and search on one window column             They never overlap: the fill waits for EMPTY and the search for
                                                 FILLED. A column released at a block's last read can be written
                                                 from the next cycle, and is not read by the next block unless it
                                                 has been filled again.
Fill end and release on one column at one edge   The column ends FILLED (next state = FILLED and not released, or
                                                 fill completed). This needs RELEASE above 9.
RELEASE above 9                                  Columns beyond ORG_COL + 8 are released whether or not the fill
                                                 has reached them, so the outcome depends on timing. A host uses
                                                 0 to 9.
Fill and reads on one SRAM bank                  Reads win. The fill word waits in the write queue (4 entries),
                                                 and ``ref_ready`` falls when it is full. A row read never waits.
LAMBDA write and command transfer                A write transferred at an earlier edge applies to the command.
                                                 One at the same or a later edge applies to the next command.
                                                 A write whose B response was received before the command beat is
                                                 offered always applies to it.
WEIGHT write and row 0 transfer                  The same rule at the transfer of row 0 of a column. The column
                                                 keeps its weights for all 64 rows, so a write during a column
                                                 applies from the next column.
Result queue full                                A block starts only when a result slot is free. A running search
                                                 is never stopped.
AXI read and write at once                       The channels are independent. A read transferred at the same
                                                 edge as a write to the same register returns the value before
                                                 the write, and a later read returns the new value.
Block whose columns can never be filled          A host error: the fill waits for a column that only that block
                                                 would release. The engine stalls with STATUS bits 20 and 21 set
                                                 and bit 22 clear, and only a core reset recovers it. In normal
                                                 operation that state lasts at most 3 cycles, while the last
                                                 beat of the column that the block waits for passes the
                                                 weighting pipeline and the write queue.
===============================================  ==================================================================


6 Tile ports
============

The tile ``sad_tile`` is hardened once and placed eight times. All its inputs come
from top flops, and ``row_``, ``cur_`` and ``cfg_`` arrive together in the same
cycle. Its ports are listed below.

================  =====  ======  ==============================================================
Port              Dir    Width   Function
================  =====  ======  ==============================================================
``clk``           in     1       core clock
``rst_n``         in     1       synchronous reset, active low, driven by a top flop
``tile_id``       in     3       tile number t (0 to 7), tied at the top
``row_valid``     in     1       a region row is on ``row_raw`` and ``row_wgt``
``row_y``         in     6       region row, 0 to 38
``row_strip``     in     2       strip, 0 to 3
``row_raw``       in     184     23 raw samples, sample j is region column 16 * strip + j, bits
                                 [8j+7:8j]
``row_wgt``       in     184     the weighted copy of the same 23 samples
``cur_valid``     in     1       high in rows 0 to 7 of strip 0, when ``cur_data`` is block row
                                 ``row_y``
``cur_data``      in     64      block row
``cfg_lambda``    in     12      the block's lambda
``cfg_bits_x``    in     80      bits [5c+4:5c] are se_len(mvd_x) of strip column c (0 to 15)
``cfg_mvd_y0``    in     16      signed, 4 * ORG_MVY - PMVY, the mvd_y of dy = 0
``best_valid``    out    1       one pass result
``best_cost``     out    20      cost
``best_sad``      out    14      SAD
``best_ref``      out    1       reference index
``best_dx``       out    4       column within the strip (0 to 15)
``best_dy``       out    5       dy of the pass
``best_strip``    out    2       strip of the pass
``scan_en``       in     1       scan shift enable
``scan_in``       in     12      scan chain inputs
``scan_out``      out    12      scan chain outputs, tied low in RTL
================  =====  ======  ==============================================================

The ``cfg_`` inputs are constant within a strip. Tile t runs the passes dy = t, t + 8,
t + 16 and t + 24 of every strip. Pass dy starts at ``row_y`` = dy, where it takes the
``cfg_`` terms for itself, and takes block row ``row_y`` - dy at each row up to
``row_y`` = dy + 7. The tile stores block row i when ``cur_valid`` is high and reads it
in the same cycle. ``best_valid`` rises exactly 7 cycles after the row inputs carried
the pass's last row (``row_y`` = dy + 7), the same in every tile, and ``best_`` then
holds the least {cost, ref, dx} of the pass's 32 costs, with the cost formed as in
section 3.4 and mvd_y = ``cfg_mvd_y0`` + 4 * dy. At most one tile raises
``best_valid`` in any cycle. No input value can form a cost of 2^16, so
``best_cost[19:16]`` are always zero (specification, section 6.2).

As at the top, ``scan_out`` has no defined value while ``scan_en`` is low, and the
tile's scan links are timed in the shift mode alone.


7 Resets
========

7.1 Sequence at the ports
-------------------------

Each reset pin passes through a two-flop synchronizer in its own clock domain and
then through one more pipeline register (one copy for each tile and for each unit of
the top). Every other flop has a synchronous reset, and only control and valid flops
are reset. The ready and valid outputs of a domain are held low while its
synchronizer output or its pipeline register is asserted: ``ref_ready``,
``blk_ready`` and ``res_valid`` in the core domain, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid`` in the
configuration domain.

The sequence is counted in rising edges of the domain's own clock. Edge 1 is the
first edge at which the synchronizer's first flop takes the new level of the pin.
Because the pin is asynchronous, edge 1 can fall one edge later than the pin's
change suggests. The sequence is listed below.

=============================================================  =========================
Event                                                          Edge
=============================================================  =========================
Assertion: last transfer that a port can complete              2
Assertion: ports held low                                      after 2
Assertion: reset pipeline register asserts                     3
Assertion: first edge at which the domain's flops are reset    4
Release: synchronizer output releases                          2
Release: last edge at which the domain's flops are reset       3
Release: ports held low up to and including                    4
Release: ports follow their normal rules                       after 4
Release: first transfer can complete                           5
=============================================================  =========================

A transfer completed at edge 2 of the assertion is lost with the rest of the domain's
state. The minimum reset length is 4 ``clk`` cycles for ``rst_n`` and 4 ``axil_clk``
cycles for ``axil_rst_n``. For a shorter pulse, down to one cycle, the ports are held
low from edge 3 of the assertion through edge 4 of the release. Once the synchronizer
has taken it, a shorter pulse has the outcome of a reset of the minimum length,
because every control and valid flop takes the reset from the pipeline register at
one edge. The testbench checks pulses of 1 to 4 cycles on each reset, and one-cycle
core resets while a block runs.

7.2 Core reset alone
--------------------

A core reset empties the window (every column EMPTY, the fill at row 0 of column 0),
the block buffers, the tile pipelines, the merge and the output queue. Beats,
blocks and results that were in the engine are lost, and the host starts both streams
again from their first beat. LAMBDA and WEIGHT keep their values, and the AXI4-Lite
port keeps working.
In release 1.1 RESULTS returns to 0 (section 4.3).

7.3 Configuration reset alone
-----------------------------

A configuration reset returns LAMBDA and WEIGHT to their reset values and drops any
AXI4-Lite transfer in progress, so a response that was pending is not given. The core
keeps the lambda of every block and the weights of every column that it has already
taken. Blocks and columns that take their values after the reset get the reset
values.
In release 1.1 RESULTS keeps its count, and results transferred during the
configuration reset are counted.
