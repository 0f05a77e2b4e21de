=============================
CALLAO-IME Specification
=============================

CALLAO-IME is the integer motion search engine of a video transcoding ASIC. For each
8 x 8 luma block it scores 2,048 integer positions (64 columns by 32 rows) against
two references, the raw reference and its weighted copy, and returns the position of
least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(``callao_ime``) with eight identical hardened SAD tiles (``sad_tile``) and eight
256 x 64 SRAM macros. The chip holds four engines, one per 2160p50 stream.

The ports, registers, stream formats and the outcome of every conflict are defined in
the interface document (``doc/interface.rst``). This document describes how the
engine meets them, and derives its sizes and margins.


1 Function
==========

The main figures are listed below.

=================================  ===================================================
Item                               Value
=================================  ===================================================
Core clock ``clk``                 1.2 GHz (833 ps), SS 0.63 V 100 C, 5 % OCV
Configuration clock ``axil_clk``   600 MHz, ``clk`` divided by 2 outside, synchronous
Candidates per tile                16 (``CANDIDATES``)
Reference row per cycle            23 raw and 23 weighted samples
Search range                       64 columns by 32 rows, two references
Cycles per block                   156 (4 strips of 39 rows)
Latency, last read to result       11 cycles (bound 17)
Window                             128 x 64 samples per copy, 8 SRAMs of 256 x 64
Cells, estimated                   tile 27,000, top 15,000 of its own, 231,000 in all
=================================  ===================================================

Reference luma arrives on the reference stream and is written into the window twice,
as it is and weighted. The weighting is Clip(0, 255, ((s * w + 2^(d-1)) >>> d) + o)
with the parameters of the WEIGHT register taken at the first row of each column.
A block arrives on the block stream with a command that places its search region in
the window and gives the vectors for the rate term. Each cycle one region row of 23
raw and 23 weighted samples is broadcast to all tiles. Each tile scores 16
horizontal candidates at one vertical offset in both copies, reduces its 32 costs to
one, and the top keeps the block's running minimum and returns it on the result
stream.

The throughput required is set by 2160p50 luma. A picture holds 3840 x 2160 / 64 =
129,600 blocks, so 50 pictures a second need 6.48 million blocks a second, and at
1.2 GHz one engine must take at most 185 cycles a block. The schedule takes 156, a
margin of 29 cycles (16 %).


2 Search schedule
=================

A block's search region is 71 columns by 39 rows of the window, from the command's
origin. It is searched as four vertical strips of 16 candidate columns each. In
strip s, region rows 0 to 38 are read one a cycle, and each row's region columns
16s to 16s + 22 are broadcast, 23 samples being the 16 candidate positions plus the
7 further columns of an 8-wide block.

Tile t scores the vertical offsets t, t + 8, t + 16 and t + 24 in turn. It starts
offset dy at region row dy, accumulates block rows 0 to 7 against region rows dy to
dy + 7, and starts its next offset at once. Every tile sees every row and is idle
for rows 0 to t - 1 of each strip. In rows 7 to 38 of a strip exactly one tile,
(y - 7) mod 8, finishes a pass, so the top receives at most one tile result a cycle
and needs no wide merge.

The figures of the schedule follow from it.

==============================  ======================================================
Figure                          Derivation
==============================  ======================================================
Positions                       4 strips x 16 columns x 32 rows = 2,048, two copies
Cycles per block                4 strips x (32 + 7) rows = 156
Tile results per block          8 tiles x 4 passes x 4 strips = 128
Tile occupancy                  32 pass rows of 39 in a strip, 82 %
Region width                    64 + 7 = 71 samples, 9 word columns
Words read a row                3 of each copy (24 samples, strips start on a word)
==============================  ======================================================

The strips start on a word because the origin column is word aligned and 16 is a
multiple of 8. That holds for 16 and for 12 candidates; any other width needs four
words a row, which leaves no bank free for the fill.


3 Window map and ownership
==========================

3.1 Map
-------

The window is 128 columns by 64 rows for each copy. A 64-bit word holds 8 samples
of one row, so a row is 16 word columns and a copy is 1,024 words. Word (column c,
row r) is stored in bank (c + r) mod 4 at address 4r + (c >> 2). The raw copy is in
``u_win_raw0`` to ``u_win_raw3`` and the weighted copy in ``u_win_wgt0`` to
``u_win_wgt3``, so each bank holds 256 words (addresses 0 to 255). The raw and
weighted words of one position are written in the same cycle, to the same bank number
and address.

The three words of a region row lie in three different banks, because their columns
are consecutive. The fourth bank is free for the fill in that cycle. The free bank
advances by one each row, and the fill also advances by one row a beat down its
column, so once the fill is in step with the reads it stays in step. A change of
strip or of fill column can put it out of step for up to three cycles. Reads always
win. Fill words wait in a four-entry write queue, which also counts the beats in the
weighting pipeline, and ``ref_ready`` falls only when that queue is full.

3.2 Ownership
-------------

The fill writes one column at a time, 64 rows each, in ring order from column 0
after a reset. Each word column is EMPTY or FILLED. The fill waits until its next
column is EMPTY and marks it FILLED after row 63. A block starts only when all nine
of its columns are FILLED, and each command carries a release count, the number of
columns from its origin that become EMPTY at the edge of its last read. The start
check for the next block uses the states after that release.

The last point closes a race at a block-row change. With the last block of a row at
origin 5 (release 9) and the next row's first block at origin 14, columns 5 and 6
show FILLED in the last read cycle but still hold the old row. A start decided on
those states would score dx 57 to 63 of the new block on the old rows, or on rows
that the fill rewrites under the search. With the release applied first, the new
block waits until both columns are filled again.

Because a fill never writes a FILLED column and a block never starts on an EMPTY one,
the data that a block reads is fixed by the command sequence alone: for block n,
column c holds the fill that follows the releases of column c by blocks 0 to n-1.
The reference model uses this to compute expected results without timing, and
refuses a release of more than nine columns, whose outcome would depend on timing.

A command whose columns can never be filled, because the fill is held by a column
that only that command would release, is a host error. The engine then stalls, and
STATUS shows the fill waiting (bit 20) and the block waiting (bit 21).


4 Tile
======

4.1 Pipeline
------------

The tile is a free-running pipeline with no stall input. Valid bits travel with the
data on flops that are never gated. Each stage's data registers sit behind a clock
gate whose enable is the valid bit entering that stage, so a result still in flight
is never held and no enable fans out to every flop. The stages are listed below.

=======  ==================================================================================
Stage    Work
=======  ==================================================================================
T0       input registers for the row, the current block row and the rate terms, replicated
         so that no datapath flop drives more than 20 loads
T1       256 absolute differences (16 candidates x 8 samples x 2 copies)
T2       an 8-input carry-save tree and a carry-save accumulator for each of the 32 sums
T3       carry-propagate add of each SAD, plus the rate term, saturated to 20 bits
T4       32 to 8 minimum (two compare levels)
T5       8 to 2 minimum (two compare levels)
T6       2 to 1 minimum and the ``best_`` register
=======  ==================================================================================

A row presented at the tile's inputs in cycle k reaches T0 at edge k + 1 and the
``best_`` register at edge k + 7, so the tile latency is 7 cycles in every tile.

The carry-save trees follow the Carry-Save Adders and Pipelining sections of
Implementation and Evaluation of Single Filter Frequency Masking Narrow-Band
High-Speed Recursive Digital Filters. Each row of a pass adds eight 8-bit
differences to a running sum in carry-save form, and the carry is propagated once, in
T3, after the pass's eighth row.

4.2 Block store and rate terms
------------------------------

The current block's 8 rows are held in the tile. Row i is written by the broadcast in
row i of strip 0, and tile t reads row (y - t) mod 8 at region row y. Tile 7's last
read of the old block's row i comes 8 cycles before the new block writes it, so one
store is enough. Tile 0 reads row i in the cycle in which it arrives, so the store
writes through.

The rate terms (lambda, the strip's column terms ``cfg_bits_x`` and ``cfg_mvd_y0``)
are double-buffered. Each pass carries a tag of its strip and block to T3, which
selects the matching set. Without the second set, the last passes of a strip would
reach T3 while the next strip's first rows enter T0 (tile 7 three rows late), and
dy 29 to 31 would be scored with the next strip's terms, or at a block change with
the next block's lambda and predicted vector.

4.3 Flops and scan
------------------

The stage widths give the flop count below, before replication.

=========================  ===========  ============================================
Group                      Flops        Derivation
=========================  ===========  ============================================
T0 inputs                  about 430    row 2 x 184, block row 64, control
T1 differences             2,048        256 x 8 bits
T2 sums                    896          32 sums x 2 vectors x 14 bits
T3 cost and SAD            1,088        32 x (20 + 14 bits)
Block store                512          8 rows x 64 bits
Rate terms                 about 300    two sets of lambda, column terms, mvd_y0
Reduction                  about 400    T4 to T6 keys and indices
Total                      about 5,500
=========================  ===========  ============================================

At most 500 flops a chain gives at least 11 chains. The tile has 12 (about 460 flops
each), and the count follows the netlist after the first synthesis.


5 Top
=====

5.1 Units
---------

The top contains the units below, all in the central spine.

=======================  ===============================================================
Unit                     Function
=======================  ===============================================================
Reference intake         8 lanes of weighting, pipelined over three stages (multiply,
                         round and shift, offset and clip), and the weights latched at
                         row 0 of each column and carried with it
Window writer            write queue, column states, bank and address
Block intake             command beat and 8 row beats, two block buffers, lambda taken
                         at the command beat
Search sequencer         start check, then 156 reads without a stop
Row feeder               bank rotation, 23-sample selection and the broadcast register
Result merge             one-hot capture of the tile result, running minimum, vector
                         arithmetic, result formatting and output queue
Configuration            AXI4-Lite registers on ``axil_clk``
=======================  ===============================================================

The sequencer starts a block when its block is loaded, its nine columns are FILLED
after the running block's release, and a result slot is free. The merge copies the
fields that it needs (origin vectors) when a block starts, because a result is
formatted 10 to 11 cycles after the block's last read, inside the next block, when a
third command may already have been loaded into the first buffer.

5.2 Configuration sampling
--------------------------

Configuration values are taken by the core domain at fixed points: lambda at the
command beat, and the weighting parameters at row 0 of each column, before any sample
of that column is weighted. If samples were weighted on arrival with parameters taken
later, the rows of a column weighted while the fill waits for an EMPTY column would
get the old weights and the rest the new ones. Because ``axil_clk`` is a synchronous divided clock, these are timed
paths and need no synchronizer. Column states and STATUS stay in the core domain and
are only read over AXI4-Lite, so each reset alone leaves the other domain's state
consistent.


6 Cost and ties
===============

6.1 Rules
---------

The cost of a candidate is SAD + ((lambda x bits + 8) >> 4), with bits the sum of
the se(v) code lengths of the quarter-pel vector differences and the ue(v) length of
the reference index (1 bit for index 0, 3 for index 1). The product lambda x bits is
formed exactly before the shift. The tile reduces its 32 costs by {cost, ref, dx},
and the top by {cost, ref, dy, dx}, because the tile results of a block reach the top
strip by strip and not in raster order.

6.2 Largest cost
----------------

The field widths bound every term.

====================================  ==================================================
Term                                  Largest value
====================================  ==================================================
SAD                                   64 x 255 = 16,320 (14 bits)
Candidate vector                      -2,048 to 2,047 + 63 = 2,110 (13 bits)
mvd_x                                 4 x (-2,048) - 4,095 = -12,287 to
                                      4 x 2,110 + 4,096 = 12,536
mvd_y                                 -12,287 to 4 x 2,078 + 4,096 = 12,408
se(v) length                          k = 25,071 at most, 2 x 14 + 1 = 29
bits                                  29 + 29 + 3 = 61
lambda x bits                         4,095 x 61 = 249,795 (18 bits)
Rate term                             (249,795 + 8) >> 4 = 15,612
Candidate cost                        16,320 + 15,612 = 31,932 (15 bits)
Result cost                           31,420
====================================  ==================================================

A candidate's cost never exceeds 31,932, far below the 20-bit limit of 1,048,575, so
the saturation can never occur; it is kept because the cost field is specified as
saturating. The best cost is lower still: at any position the raw copy has a SAD of
at most 16,320 and at most 59 bits, so its cost is at most 16,320 + 15,100 = 31,420,
and the best cannot exceed that. The largest se(v) length is 29, so the 5-bit
``cfg_bits_x`` fields hold it, and mvd_y0 (at most 12,287 in size) fits the 16-bit
``cfg_mvd_y0``.

6.3 Weighting widths
--------------------

The weighting product s x w lies between 255 x (-128) = -32,640 and 255 x 127 =
32,385. With the rounding term (at most 64) it stays within 16 signed bits, and after
the shift and the offset within 17 bits before the clip.


7 Clocks and resets
===================

7.1 Clocks
----------

``axil_clk`` is ``clk`` divided by 2 outside the engine, with rising edges aligned, in
both modes. Paths between the two clocks are timed with the uncertainty of each
clock plus 40 ps for setup and hold, which covers the skew between the two clock
pins. Chip integration must keep that skew within 40 ps. Scan shift runs ``clk`` at
200 MHz, so the ``axil_clk`` chains shift at 100 MHz and hold at most 250 flops, which
keeps their load time within that of a 500-flop core chain.

7.2 Resets
----------

Each reset pin passes through a two-flop synchronizer (``reset_sync``) in its own
domain and then one pipeline register, with one copy for each tile and one for each
top unit. Every other flop has a synchronous reset, and only control and valid flops
are reset. The ready and valid outputs of a domain are forced low while either its
synchronizer output or its pipeline register is asserted, so the ports stop before
the logic behind them is reset and resume after it has left reset. The edges are
given in the interface document, section 7.

The minimum reset length follows from the reset path. The pin is asynchronous, so
the first edge after it changes can miss it, and the reset path is three flops deep
(two synchronizer flops and the pipeline register). Every control and valid flop
takes the reset directly from the last of them, so a single reset edge clears every
pipeline at once: the 7 stages of each tile, the 3 weighting stages, the write queue,
the block buffers, the merge and the output queue hold nothing that needs further
clock edges to clear. The minimum is therefore one cycle for the missed edge plus
three for the reset path, 4 cycles, so that the pin is still asserted when its level
has passed through the whole reset path.

=================  ======================  ======================================
Reset              Minimum                 Derivation
=================  ======================  ======================================
``rst_n``          4 ``clk`` cycles        1 missed edge + 2 synchronizer + 1 pipeline
``axil_rst_n``     4 ``axil_clk`` cycles   the same count, 8 ``clk`` cycles
=================  ======================  ======================================

A core reset alone empties the window, the block buffers, the tile pipelines, the
merge and the output queue, and leaves the configuration registers as they were. A
configuration reset alone returns the registers to their reset values and drops any
AXI4-Lite transfer in progress, and the core keeps the values that it has already
taken.


8 Latency
=========

The bound is 17 cycles from the SRAM read of a block's last region row to its result
at ``res_data``, with ``res_ready`` high. The design's budget is listed below,
counting clock edges after the read at edge 0.

=======  ===========================================================
Edge     Stage
=======  ===========================================================
1        SRAM data, bank rotation, broadcast register in the spine
2        tile input registers (T0)
3 to 8   tile T1 to T6, ``best_`` register
9        result capture in the spine
10       running minimum
11       result register at ``res_data``
=======  ===========================================================

The design uses 11 of the 17 cycles, which leaves 6 for wire pipelining or deeper
stages. Every tile has the same depth, and every path from a tile to the merge has
the same register count, so the merge sees the tile results in pass order.


9 Throughput
============

A block takes 156 cycles of reads, and the next block starts in the cycle after the
last read when its block is loaded and its columns are FILLED. The block stream needs
9 beats a block and is never the limit.

The fill writes one word a cycle at best, 64 cycles a column. Along a block row the
origin advances one word column a block and releases one column, so the fill needs
64 of the 156 cycles and runs ahead of the search. Of the 16 columns, a block reads
9, so the fill can hold up to 7 columns of the next block row before the row
changes. The first block of a new row then waits for the 2 columns that only the last
block of the old row releases, 128 cycles. With 480 blocks in a row of a 3840-wide
picture, that is 0.27 cycles a block, so the sustained figure is about 156.3 cycles a
block against the 185 required.

The testbench's sustained run (case ``workload``, 36 blocks) includes the first fill
of 9 columns, 576 cycles, and one row change. The reference model estimates it at
6,331 cycles from the first reference beat to the last result, or 175.9 cycles a
block, with one reference beat a cycle and no bank conflicts. This is the model's
estimate, and the measured figure comes from the testbench.


10 Floorplan and clocking
=========================

The figures in this section are the plan's first estimate, to be replaced by figures
from the first synthesis.

10.1 Tile
---------

The tile is about 4,100 um2 of cells after scan, repair and the clock tree, so about
6,600 um2 of core at 62 % utilization, or about 81 x 81 um. It routes on M1 to M6. Its
pins are on one edge, facing the spine.

10.2 Top
--------

The top is two rows of four tiles with a 10 um channel between neighbours and a spine
of 70 to 75 um between the rows.

==================  =====================================================
Figure              Derivation
==================  =====================================================
Width               4 x 81 + 3 x 10 = 354 um
Height              2 x 81 + 72 = 234 um
Aspect              354 / 234 = 1.51 (3:2)
SRAM                16.72 x 42.0 um, upright in the 70 to 75 um spine
==================  =====================================================

The spine's height is set by its east-west wiring, not by its cells. The tiles take
M1 to M6 and the top's M7 runs north-south, so every east-west net crosses in the
spine on M2, M4 and M6. A cut through the first SRAM pair carries about 830 nets (row
370, current row 68, parameters 40, two tiles' results 80, bank read data 128, fill
data 140). These layers give about 18 usable tracks per um of spine height, so a
54 um spine (985 tracks) would be 84 % full before power and cell wiring, and the
planned 70 to 75 um (1,280 to 1,370 tracks) is 61 to 65 % full.

The spine carries the eight SRAMs standing upright at its centre, as four facing
pairs (raw bank b with weighted bank b), with the row feeder between each pair's pin
edges. The reference and block intakes sit at the north side of the spine, the merge
and configuration at the south side. The north row of tiles has its pins facing
south, and the south row is the same tile mirrored about the x axis, so its pins face
north. Stream ports are on the north edge, result and AXI4-Lite ports on the south
edge, centred over the middle channel, and their wires cross the tile rows on M7,
which the tiles leave free. Scan ports are on the east and west edges. The top
routes on M1 to M7, and M8 and M9 carry its power grid.

10.3 Clocking and power
-----------------------

``clk`` reaches the eight tiles and the spine, and each tile has its own tree below
its clock pin, with the clock gates of its stages. ``axil_clk`` reaches only the
configuration registers at the south side of the spine. The static IR drop limit of
3 % per rail is divided as 1 % in the tile and 2 % at the top, because the drops of
the two levels add. The top is fed at points on its M9 straps that stand for the
chip's bumps, and each SRAM is taken at 4 mW.


11 Sizes and margins
====================

The main sizes and margins are listed below.

==============================  ====================================================
Item                            Derivation
==============================  ====================================================
Throughput                      185 - 156 = 29 cycles a block (16 %)
Latency                         17 - 11 = 6 cycles
Block store                     8 cycles between tile 7's last read and the next write
Window                          16 word columns, 9 read, 7 filled ahead
Stream input budget             833 - 375 - 25 = 433 ps (reference),
                                833 - 330 - 25 = 478 ps (block)
Result output budget            833 - 415 - 25 = 393 ps
AXI4-Lite budgets               1,666 - 670 - 25 = 971 ps in, 1,666 - 750 - 25 = 891 ps
                                out
Between the two clocks          833 - 25 - 40 = 768 ps setup (nearest edges 833 ps
                                apart)
Cost field                      31,932 of 1,048,575, no saturation
SAD field                       16,320 of 16,383
Tile flops a chain              about 460 of 500
Spine routing, worst cut        61 to 65 % of the M2, M4 and M6 tracks
Flop fanout in a tile           20 loads at most, by replication in T0
==============================  ====================================================


12 Verification
===============

The reference model (``model/``) computes every result bit for bit from the two
stream files of a case, and writes the cases in ``tests/cases/`` from fixed seeds.
The self-checking top-level testbench drives those files and compares every result.
Its runs cover the sustained workload with its cycles-per-block figure, the window
hazard at a row change with the reference stream throttled, rate terms at strip and
block changes, weighting at every shift with a write while the fill waits, ties,
extremes, each reset alone and together at the minimum length, and stalls on every
stream.
