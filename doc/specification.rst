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

The main figures are listed below. Section 13 names the run records that the
measured figures come from.

=================================  ===================================================
Item                               Value
=================================  ===================================================
Core clock ``clk``                 1.2 GHz (833 ps), SS 0.63 V 100 C, 5 % OCV
Configuration clock ``axil_clk``   600 MHz, ``clk`` divided by 2 outside, synchronous
Candidates per tile                16 (``CANDIDATES``)
Reference row per cycle            23 raw and 23 weighted samples
Search range                       64 columns by 32 rows, two references
Cycles per block                   156 by schedule, 160.09 measured in the workload
                                   run (run 06, bound 185)
Latency, last read to result       11 cycles, measured (bound 17)
Window                             128 x 64 samples per copy, 8 SRAMs of 256 x 64
Tile                               26,099 cells after synthesis (run 01),
                                   29,095 routed (run 07), 89.424 x 92.880 um
Top                                391.824 x 270.000 um (run 07)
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
multiple of 8. That holds for 16 and for 12 candidates. Any other width needs four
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
the data that a block reads is fixed by the command sequence alone. For block n,
column c holds the fill that follows the releases of column c by blocks 0 to n-1.
The reference model uses this to compute expected results without timing, and
refuses a release of more than nine columns, whose outcome would depend on timing.

A command whose columns can never be filled, because the fill is held by a column
that only that command would release, is a host error. The engine then stalls, and
STATUS shows the fill waiting (bit 20) and the block waiting (bit 21) with no search
running (bit 22 clear).


4 Tile
======

4.1 Pipeline
------------

The tile is a free-running pipeline with no stall input. Valid bits travel with the
data on flops that are never gated. Each stage's data registers sit behind a clock
gate whose enable is the valid bit entering that stage, so a result still in flight
is never held and no enable fans out to every flop. The tile has 65 clock gates. The
stages are listed below.

=======  ==================================================================================
Stage    Work
=======  ==================================================================================
T0       input registers for the row and the current block row (8 copies), and the
         start registers of the pass's rate terms
T1       256 absolute differences (16 candidates x 8 samples x 2 copies), each an 8-bit
         part and a correction, and the first two compressor levels of each of the 32
         sums, registered as four 9-bit vectors and four corrections a sum
T2       compressor levels 3 to 5 and the carry-save accumulator of each sum
T3       rate terms added to each SAD in carry-save form, carry-propagate adds of the
         16-bit cost and the 14-bit SAD, registered at the pass's last row
T4       32 to 8 minimum (two compare levels)
T5       8 to 2 minimum (two compare levels)
T6       2 to 1 minimum and the ``best_`` register
=======  ==================================================================================

A row presented at the tile's inputs in cycle k reaches T0 at edge k + 1 and the
``best_`` register at edge k + 7, so the tile latency is 7 cycles in every tile.

The carry-save trees follow the Carry-Save Adders and Pipelining sections of
Implementation and Evaluation of Single Filter Frequency Masking Narrow-Band
High-Speed Recursive Digital Filters. Each row of a pass adds eight differences to a
running sum in carry-save form, and the carry is propagated once, in T3, after the
pass's eighth row.

No difference needs an increment. With t = a + ~b over 9 bits, a > b gives t[8] = 1
and t[7:0] = a - b - 1, and otherwise ~t[7:0] = b - a. So \|a - b\| is an 8-bit part
plus a correction of weight one equal to t[8]. A 3:2 compressor leaves its lowest
carry place free. Four corrections of a row take those places in the four
compressors of levels 1 and 2, and the other four in the compressors of levels 3
to 5.

T1 registers the two level-2 sum and carry vectors of each sum with the four
corrections still to be added, not the 256 differences. No carry leaves bit 8 before
T2, so 9 bits hold each vector. This balances T1 and T2, and in trial synthesis it
removed about 650 flops (run 01). In T2 the accumulator joins at level 3 beside the
row vectors, which leaves time for its clear at the pass's first row. Its sum and
carry vectors are 14 bits wide and count modulo 2^14, which holds any SAD of 64
samples.

4.2 Block store
---------------

The current block's 8 rows are held in the tile. Row i is written by the broadcast in
row i of strip 0, and tile t reads row (y - t) mod 8 at region row y. Tile 7's last
read of the old block's row i comes 8 cycles before the new block writes it, so one
store is enough. Tile 0 reads row i in the cycle in which it arrives, so the store
writes through. The row read is registered in T0 as 8 copies, one for each group of
four columns and each reference.

4.3 Rate terms
--------------

The rate term is split into a part for each column and a part for each pass, so
that no product of a candidate's whole bit count is formed. For column c and
reference r, lambda x bits + 8 = rate_x[c] + rate_y[r], with these parts:

* rate_x[c] = lambda x se_len(mvd_x of column c), from ``cfg_bits_x``,
* rate_y[r] = lambda x (se_len(mvd_y) + ue length of r) + 8.

For L the bit length of \|mvd_y\|, se_len(mvd_y) is 2L + 1, so with the reference
code the vertical count is 2(L + 1) or 2(L + 2). The tile keeps half of it, and since bit 0 of rate_y is then
always zero, bit 0 of neither term is stored. Each product is a sum of shifted
lambda rows, which keeps the load on each lambda bit at one gate a row.

In T3 the high parts (rate_x[16:4] and rate_y[17:4]) join the SAD's sum and carry
vectors in two 3:2 compressors, and the carry out of the low four bits (rate_x[3:1]
+ rate_y[3:1] above 7) takes the free lowest carry place. One 16-bit carry-propagate
add then gives the cost, and a 14-bit add of the SAD vectors gives the SAD.

The terms travel with their pass. Lambda, ``cfg_bits_x``, ``cfg_mvd_y0`` and the
pass's dy and strip are latched in start registers when the pass's first row enters
T0. The vertical code length is registered one cycle later, and the term registers
(rate_x, rate_y and the pass's dy and strip) two cycles later, at the edge at which
the previous pass of the same tile enters T3. They hold until this pass enters T3.
So every pass is scored with the terms latched at its own first row. The last passes
of a strip reach T3 while the next strip's first rows enter T0, and they cannot take
the next strip's column terms or, at a block change, the next block's lambda and
predicted vector. The pass's dy and strip go on from T3 with
the minimum tree to ``best_dy`` and ``best_strip``.

The start registers hold nine copies of lambda, one for each pair of columns and one
for the vertical terms, and rate_y is held in four copies, one for each group of
four columns. After synthesis no flop drives more than 13 loads (run 01).

4.4 Flops and scan
------------------

The flops of the tile are listed below by group. They add up to the 5,614 of the
netlist.

============================  =======  ==================================================
Group                         Flops    Derivation
============================  =======  ==================================================
T0 reference row              368      2 x 184
T0 current row copies         512      8 x 64
Block store                   512      8 rows x 64 bits
Rate terms                    620      start registers 211 (9 lambda copies, bits_x 80,
                                       mvd_y0 16, dy and strip 7), code lengths 10,
                                       rate_x 16 x 16, rate_y 4 copies x 2 x 17, tag 7
T1 compressor levels          1,344    32 sums x (4 x 9 bits + 4 corrections), 64 clear
                                       flags
T2 accumulators               896      32 sums x 2 vectors x 14 bits
T3 cost and SAD               967      32 x (16 + 14 bits), tag 7
T4 to T6 minimum              380      costs, SADs, indices, dy and strip of three stages
Control                       15       valid, first-row and last-row flags
Total                         5,614
============================  =======  ==================================================

At most 500 flops a chain gives at least 12 chains. The tile has 12, of
447 to 478 flops each in release 1.3 (run 15).

The chains are stitched by location after the first placement and ordered again
behind the clock tree (``scan_order_by_tree`` in ``flow/lib/scan.tcl``). The two
flops of a link on one leaf net of the tree share their whole clock path, and such a
link needs no hold buffer. Between two leaves, the early and late derates of the
clock paths that the flops do not share count against the link's hold. Whole leaves
are therefore dealt to the chains in strips of the core from west to east, at equal
flop counts, and each strip goes to the chain whose ports lie nearest. A chain runs
up the west half of its strip and down the east half, leaf by leaf, so both its ends
lie near the pins, and inside a leaf it runs up one column and down the next. With this order and the
tile's inputs held to their real least delay (section 10.6), the tile's hold buffers
fell from 2,222 (run 06) to 655 (run 07).


5 Top
=====

5.1 Units
---------

The top contains the units below, all in the central spine.

=======================  ===============================================================
Unit                     Function
=======================  ===============================================================
Reference intake         8 lanes of weighting over three stages (input register and
                         column weights, product in two partial sums with offset and
                         rounding, final add with shift and clip), and the weights
                         latched at row 0 of each column and carried with it
Window writer            write queue, column states, bank and address
Block intake             command beat and 8 row beats, two block buffers, lambda taken
                         at the command beat
Search sequencer         start check, then 156 reads without a stop
Row feeder               bank rotation, 23-sample selection and four copies of the
                         broadcast register, copy t serving tiles t and t + 4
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

Configuration values are taken by the core domain at fixed points. Lambda is taken at
the command beat, and the weighting parameters at row 0 of each column, before any
sample of that column is weighted. If samples were weighted on arrival with
parameters taken later, the rows of a column weighted while the fill waits for an
EMPTY column would get the old weights and the rest the new ones. Because
``axil_clk`` is a synchronous divided clock, these are timed paths and need no
synchronizer. Column states and STATUS stay in the core domain and are only read over
AXI4-Lite, so each reset alone leaves the other domain's state consistent.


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

The field widths of the command bound every term.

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

A candidate's cost never exceeds 31,932, far below the 20-bit limit of 1,048,575.
The best cost is lower still. At any position the raw copy has a SAD of at most
16,320 and at most 59 bits, so its cost is at most 16,320 + 15,100 = 31,420, and the
best cannot exceed that. The largest se(v) length is 29, so the 5-bit
``cfg_bits_x`` fields hold it, and mvd_y0 (at most 12,287 in size) fits the 16-bit
``cfg_mvd_y0``.

The tile's own inputs reach further than the command can drive them, and its cost
width is set by them. A 5-bit ``cfg_bits_x`` field can hold 31. A 16-bit
``cfg_mvd_y0`` plus 4 dy can give \|mvd_y\| = 32,768, a bit length of 16, so the
vertical code and the reference code take at most 2 x (16 + 2) = 36 bits. Any port
value therefore gives at most 67 bits, a rate term of (4,095 x 67 + 8) >> 4 = 17,148
and a cost of 16,320 + 17,148 = 33,468, below 2^16. The tile holds costs in 16 bits,
``best_cost[19:16]`` are always zero, and the 20-bit saturation never acts. The
merge and the result's COST field keep 20 bits. The tile's timing model gives the four
constant bits no arc, so the top's sign-off lists ``best_cost[16]`` to
``best_cost[19]`` of each tile, and no other bit, as a static crossing into the
merge's capture register.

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
both modes. Each clock has 25 ps of setup and 8 ps of hold uncertainty. Paths between
the two clocks carry 40 ps more, 65 ps for setup and 48 ps for hold, in both modes,
which covers the skew between the two clock pins. Chip integration must keep that
skew within 40 ps (integration notes, section 2). Scan shift runs ``clk`` at 200 MHz,
so the ``axil_clk`` chain shifts at 100 MHz and holds at most 250 flops, which keeps
its load time within that of a 500-flop core chain.

7.2 Resets
----------

Each reset pin passes through a two-flop synchronizer (``reset_sync``) in its own
domain and then one pipeline register, with one copy for each tile, one for each top
unit and one for the stream ports. Every other flop has a synchronous reset, and only
control and valid flops are reset. The ready and valid outputs of a domain are forced
low while either its synchronizer output or its pipeline register is asserted, so
the ports stop before the logic behind them is reset and resume after it has left
reset. The edges are given in the interface document, section 7.

The minimum reset length follows from the reset path. The pin is asynchronous, so
the first edge after it changes can miss it, and the reset path is three flops deep
(two synchronizer flops and the pipeline register). Every control and valid flop
takes the reset directly from the last of them, so a single reset edge clears every
pipeline at once. The 7 stages of each tile, the 3 weighting stages, the write queue,
the block buffers, the merge and the output queue hold nothing that needs further
clock edges to clear. The minimum is therefore one cycle for the missed edge plus
three for the reset path, 4 cycles, so that the pin is still asserted when its level
has passed through the whole reset path.

The minimum lengths are listed below.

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


7.3 Scan enable
---------------

``scan_en`` changes only between shift and capture, while ``clk`` runs at the shift
rate. Each level's shift mode therefore leaves it free, with no case analysis, and
times its own paths, both inputs of every scan flop and the clock gates' enables at
5 ns, from an input budget of 1.5 ns. The functional mode holds it at 0 by case
analysis at sign-off. While the layout is built, the functional constraints time
``scan_en`` instead as a six-cycle path (4998 ps) from a 1.5 ns input delay, so that
repair builds its buffer tree for the shift mode and not for the functional clock.
In run 07 the shift mode gave ``scan_en`` +2,417.6 ps of setup slack.

With ``scan_en`` low no register of either level takes a value from ``scan_in``, and
``scan_out`` is sampled only while shifting (interface specification, sections 2 and
6). The functional constraints of both levels therefore make setup false on paths
from the ``scan_in`` ports and to the ``scan_out`` ports, so that these links are
held to the shift mode's 5 ns. Their hold stays timed in ``func`` and repaired in
layout, since hold at FF does not depend on the period and the chain heads keep the
padding that their 0 ps least delay needs.

``make check-scan-in`` proves the first claim on the routed netlist of each level
with the equivalence checker. The netlist is compared with a copy of itself in which
every read of ``scan_in`` is tied to 0, with ``scan_en`` held at 0 in both and the
registers paired from an arbitrary common state. The compare points are the next
state of every register and every output other than ``scan_out``. Agreement for
every value of ``scan_in`` is independence, so no copy tied to 1 is needed. In the
tile the proof covers every register. At the top the tiles and SRAMs are boxes,
compared at their input pins, and the tiles' ``scan_in`` pins are cut points that
the tile's proof covers. In the tied copy each tile's ``scan_en`` pin is joined
straight to the ``scan_en`` port, so the top's proof also shows that every tile
``scan_en`` pin, driven through the top's buffer tree, is low whenever ``scan_en``
is low. An undecided proof or a time-out fails the check. Its planted fault ties SE
high on the first flop of a chain, and the proof then fails at that flop. A fault
further down a chain would not show, because such a flop takes SI from its
neighbour.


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
``make check-latency`` measures 11 cycles for every block of case ``rate_terms`` and
7 cycles from the row inputs to ``best_valid`` for every pass of every tile.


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

The testbench's workload run (case ``workload``, 36 blocks) measured 160.09 cycles a
block in run 06, from its third result to its last, and it fails above 185. The
case changes block row once, after 30 blocks, and the model counts 128 cycles of
waiting there, about 4 cycles a block over the 33 measured intervals. From its start to the last
result the run took 6,363 cycles (the reference model estimates 6,331), and the first
result came after 768 cycles.


10 Floorplan and clocking
=========================

10.1 Tile
---------

The tile is sized from the area of its first synthesis, in
``flow/settings/sad_tile.tcl`` and ``flow/sad_tile/floorplan.tcl``. The derivation
is listed below.

=======================  ==================================================================
Figure                   Derivation
=======================  ==================================================================
Cells                    4,198.3 um2 with 5,614 flops (run 01)
Scan flops               0.0729 um2 more for each, 5,614 x 0.0729 = 409.3 um2
Growth                   7 % for repair, hold buffers and the clock tree
Cells expected           (4,198.3 + 409.3) x 1.07 = 4,930 um2
Core                     4,930 / 0.62 = 7,952 um2, 89.17 um a side
Height                   89.17 + 2 x 1.080 = 91.33 um, rounded up to the 2.160 um step:
                         92.880 um die, 90.720 um core
Width                    7,952 / 90.720 + 2 x 1.080 = 89.81 um, rounded down to the
                         0.432 um step: 89.424 um die, 87.264 um core
Utilization band         at least 62.0 %, at most 62 % x (90.720 + 2.160) / 90.720
                         = 63.48 %
Result                   62.74 % routed (run 07)
=======================  ==================================================================

The height is rounded up and the width down, so that the core is never larger than
7,952 um2 and the utilization does not fall below 62 %. The steps keep the rows and
the M2 and M4 tracks in place when the top mirrors the tile about the x axis. With
12 % growth the tile was 93.744 x 95.040 um and reached only 61.1 % (run 05), with
2,222 hold buffers (run 06). With the chains ordered behind the tree and the inputs held to
their real least delay, 7 % covers the growth. The tile routes signals on M2 to M6
and its clock on M4 to M6.

Every pin is on the south edge, on M5 and M3 in turn, 0.096 um apart, with a gap
between groups. From west to east the groups are the scan inputs with ``scan_en``,
control (``rst_n``, ``tile_id``, ``row_valid``, ``row_y``, ``row_strip``), the row
samples (raw and weighted alternating by sample, as the candidates read them),
``clk``, the current block row, the block terms, the results and the scan outputs.
The groups from the row samples to the block terms are centred on the edge.

10.2 Top
--------

The top is two rows of four tiles facing a central spine. North tile t stands above
south tile t + 4, which is the same tile mirrored about the x axis, so both rows
face the spine, and the two share broadcast copy t of the row feeder. Its outline is
derived below.

==================  ==========================================================
Figure              Derivation
==================  ==========================================================
Channel             the 10 um limit snapped down to the 0.432 um step, 9.936 um
Width               2 x 2.160 + 4 x 89.424 + 3 x 9.936 = 391.824 um
Spine               79.92 um, from the wire crossings (run 07)
Height              2 x 2.160 + 2 x 92.880 + spine = 190.080 um + spine
Die                 391.824 x 270.000 um (run 07), aspect 1.45
Area goal           110,500 um2, so the spine may reach 110,500 / 391.824 -
                    190.080 = 91.93 um
SRAM                16.72 x 42.0 um, upright in the spine
==================  ==========================================================

The spine's height is set by its east-west wiring, not by its cells. The tiles block
M1 to M6 and the top's M7 runs north-south, so every net whose pins lie on both sides
of a vertical cut crosses it in the spine on M2, M4 and M6, and over an SRAM on M6
alone. The floorplan script places a trial outline with its ports, counts the nets
that cross the centre of each SRAM, tile column and channel, and takes the least
height at which the crossings use at most half of the free horizontal tracks at every
cut, snapped up to 2.160 um. The other half is left to the spine's own cells, the
grid's vias and the router's detours. In run 03 the worst cut carried 1,334 nets,
which needs 75.9 um, so the spine is 77.76 um. The first SRAM pair carried 1,052
crossings against the plan's estimate of about 830. The spine is derived again at
every floorplan, and in run 07 it is 79.92 um.

The eight SRAMs stand upright in the middle of the spine as four pairs, raw bank b
(mirrored) facing weighted bank b, so that both pin edges face a feeder gap of
16.544 um. The gap holds the two 1.080 um halos and 14 um of rows, the least width at
which rows beside a macro get taps. The pairs are 2.160 um apart. The row of SRAMs sits 4.320 um above
the spine's centre line, because the band below it also carries the merge, the
configuration and the wires of the south ports, and with the SRAMs centred global
routing crowded that band alone. The spine's own cells are placed by timing-driven
placement, with no region for any unit. Utilization counts the tiles and SRAMs as
used area, with a target of 75 %.

10.3 Top pins
-------------

The ports are placed by interface, as listed below. Pins on the north and south edges
are 0.064 um apart with a gap between groups. The north groups are centred over the
middle channel, and on the south edge the clock and reset pins stand over it. Their
wires reach the spine down that channel and over the tiles on M7.

=======  ===============================================================  ==========
Edge     Ports                                                            Layers
=======  ===============================================================  ==========
North    ``ref_`` and ``blk_`` (132)                                      M5, M7
South    ``res_``, then ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``  M5, M7
         side by side at the middle, then ``s_axil_`` (168)
West     scan ports of the western half, and ``scan_en``                  M4, M6
East     scan ports of the eastern half                                   M4, M6
=======  ===============================================================  ==========

A tile's scan port goes to the edge nearer its tile pin, the north row's near the top
of the spine and the south row's near its foot, 2.160 um from the tile row. The top's
own chains are cut into bands from west to east, and each band's ports take the
nearer edge in the middle of the spine. With ``scan_en`` there are 217 scan pins, 111
on the west edge and 106 on the east. The middle channel is centred at
x = 391.824 / 2 = 195.912 um, and the four clock and reset pins straddle that line.
The integration notes (section 4) list the positions.

10.4 Power grid
---------------

The static IR drop limit of 3 % per rail is divided as 1 % in the tile and 2 % at the
top, because the drops of the two levels add. The grids of both levels are listed
below with their strap pitches.

==========  =====================================================================
Level       Grid
==========  =====================================================================
Tile        M1 and M2 rails, M5 straps every 2.7 um, M6 straps every 5.4 um, the
            M6 straps being the tile's supply pins
Top         M1 and M2 rails in the spine, straps on M5 (2.16 um), M6 (8.64 um),
            M7 (10.8 um), M8 (5.4 um) and M9 (5.4 um), supply pins on M9
==========  =====================================================================

At an M5 pitch of 5.4 um the tile's rails between straps alone took nearly all of
the tile's 1 % at the placed power estimate, so the pitch is 2.7 um. The top's M7
lands on the tiles' M6 straps, and M5 straps over each SRAM reach its M4 supply
bars. The sign-off takes M8 and M9 at the kit's sheet resistance, which is far above
the flow's extraction rules. With straps of each rail every 21.6 um on M8 and
10.8 um on M9, the bump-fed drop of a first layout exceeded the top's 2 % with the
tiles at their own power (run 07 record). Straps of 1.6 um every 5.4 um on both
layers, with 1.1 um between the rails, bring it within that share. M8 and M9 carry
no signal, so the denser straps cost no routing.

The top's sign-off feeds ``VDD`` and ``VSS`` at points on the M9 straps under 16 um
bump pads, a pad of each rail every 50.4 um in x and y, with the ``VSS`` pads offset
by half a pitch both ways. ``make bumps`` writes the points from the floorplan's grid
into ``[power]`` of ``signoff/callao_ime.toml``, one every 4 um along each strap
under a pad, and ``make signoff`` stops when the committed points differ from the
floorplan's. The chip must therefore place bumps of at least 16 um, at most 50.4 um
apart on each rail, on the top's M9 straps (integration notes, section 1.1). Each
SRAM is taken at 4 mW. The sign-off drops are listed below.

==========  ======================  ===================================  =========
Level       Limit                   Static drop, run 07                  Power
==========  ======================  ===================================  =========
Tile        1 % a rail              0.16 %                               16.3 mW
Top         2 % a rail              ``VDD`` 1.13 %, ``VSS`` 1.09 %       211.6 mW
Engine      3 % a rail              1.29 %, the sum of both levels
==========  ======================  ===================================  =========

10.5 Clock trees
----------------

Both levels build their trees from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``,
with a ``BUFx12f`` root) routed on M5, with skew bounded at 20 ps and slew at 50 ps.
The skew bound keeps the tree builder from spending skew on timing, so that every
port register stays near the mean arrival. The top balances its tree against the
insertion delay that the tile's timing views give for the tile's clock pin. The
SRAMs' clock pins are taken off before the tree is built and hung on its leaf nets
after, because the tree builder would otherwise give them a tree of their own with
the tiles, far ahead of the registers. At the top, registers on port paths must lie
within 41.6 ps (5 % of the period) of the mean arrival. ``axil_clk`` reaches only the
configuration registers.

10.6 Tile port budgets (changed in 1.4)
---------------------------------------

Every data port of the tile meets a register of the spine: the broadcast register
(``row_``, ``cur_``, ``cfg_``), the reset pipeline register (``rst_n``) or the result
capture register (``best_``). The period less the setup uncertainty, 808 ps, is split
between the levels at each of these ports. Both shares count from one instant, the
mean clock arrival at the tile's registers as the top's timing sees it: the clock
edge at the tile's clock pin plus the tile's own mean insertion delay behind that
pin. That is the instant that the tile's SDC counts its port budgets from. The
budgets are listed below.

======================================================  ========  ========  =========  =========  ============
Ports                                                   Max,      Min,      Max,       Min,       Kind
                                                        ``func``  ``func``  ``shift``  ``shift``
======================================================  ========  ========  =========  =========  ============
``row_raw``, ``row_wgt``, ``row_strip``, ``row_valid``  440 ps    20 ps     1.5 ns     20 ps      input delay
``cur_data``, ``cfg_``, ``rst_n``
``row_y``, ``cur_valid``                                390 ps    20 ps     1.5 ns     20 ps      input delay
``tile_id`` (tied at the top)                           240 ps    20 ps     1.5 ns     20 ps      input delay
``best_valid``                                          500 ps    0 ps      1.5 ns     0 ps       output delay
other ``best_``                                         440 ps    0 ps      1.5 ns     0 ps       output delay
``scan_in``                                             setup     0 ps      2.3 ns     0 ps       input delay
                                                        false
``scan_en``                                             held 0    held 0    2.8 ns     0 ps       input delay
``scan_out``                                            setup     0 ps      2.3 ns     0 ps       output delay
                                                        false
======================================================  ========  ========  =========  =========  ============

An input's budget is the sum of three terms at SS. The first is the offset of the
launching broadcast register's clock from the tiles' mean. The second is the top's
own delay from that clock to the tile pin, under coupling. The third is a margin of
at least the offset. The tile keeps the rest of the 808 ps for its path from the
pin. A result's budget is the top's delay from the tile pin to the capture register
with that register's setup, plus the capture clock's lead on the tiles' mean, plus
the margin, and the tile keeps the rest for its path to the pin.

The split of release 1.3 gave the top 240 ps for an input and 200 ps for a result.
It was reckoned for a broadcast register of 65 ps clock to output and repeaters
every 70 um, and run 18's top took 379.5 and 508.1 ps in plain timing and 603.9 and
574.3 ps under coupling. The broadcast register then drove its whole wire with the
smallest scan flop through an inverter placed up to 80 um away, where coupling added
up to 160 ps, and it was clocked 44 ps after the tiles' mean at SS. The tile's own
boundary paths are short, so the top's repairs, which see each path whole through
the tile's view, left the pins far over the split. Release 1.4 fixes these causes in
the top's layout first (section 18.3):

* each polarity inverter of the broadcast stands beside its register, which is the
  largest scan flop, and the inverter is sized for the whole net to the two tiles,
  with repeaters where one inverter does not serve; the planned nets and drivers
  are kept out of later repairs,
* the broadcast registers' clock gates hang one level further up the tree, so that
  the broadcast launches with the tiles' capture edge,
* result nets are repeated for their distance, with each repeater's own delay
  counted, and
* while the top is laid out, every tile data pin is held by a path delay of its own
  to the split less its margin, so that the repairs see a pin that misses
  (``flow/callao_ime/tile_pins.tcl``), and
* the routed recovery sizes up the planned driver of any input pin that ends within
  10 ps of its share under coupling, and gives any input pin under the least delay
  at FF a hold buffer on a branch of its own. Both count from the tile's mean
  clock arrival that the tile's views stage writes for each corner, since it moved
  from 202 to 163 ps at SS between the tile's layouts of this release.

The shares of the refined split, at SS in ``func``, are listed below, from the
final layout of release 1.4 (runs 23 and 24). The top's figures are the latest
arrival at a tile pin, or the time from a tile pin to its capture, from
``make check-coupling-callao_ime``. The tile's are its own need at the same
instant, from its own timing.

=============================  ========  ===========  ============  ========  ==========  ==========
Ports                          Share     Offset at    Top, plain /  Margin    Tile keeps  Tile's own
                               (budget)  SS           coupled                             path
=============================  ========  ===========  ============  ========  ==========  ==========
data inputs                    440 ps    -1 ps        270.3 /       43.0 ps   368 ps      261.1 ps
                                                      397.0 ps                            (row_valid)
``row_y``, ``cur_valid``       390 ps    -1 ps        247.4 /       38.7 ps   418 ps      381.7 ps
                                                      351.3 ps                            (``row_y``)
results but ``best_valid``     440 ps    in the top   275.5 /       85.6 ps   368 ps      238.1 ps
                                         figure       354.4 ps                            (``best_cost``)
``best_valid``                 500 ps    in the top   317.5 /       106.4 ps  308 ps      179.3 ps
                                         figure       393.6 ps
=============================  ========  ===========  ============  ========  ==========  ==========

The offset is the broadcast registers' mean clock arrival less the tiles' mean as the
top sees it, by the clock tree stage's estimate: the broadcast launches 1 ps ahead
of the tiles at SS and 4 ps ahead at FF (6 and 10 ps in run 20). For a result the
offset of the capture register is part of the top's figure, which counts to that
register's clock. The top's figures include the offset, and the margin left over
each is larger than the offset at both corners. The tile's own path is its longest
from the pin (input) or to the pin (result), plain at SS, so the tile keeps 36.3 to
129.9 ps over its own need in plain timing for its coupling. The earliest data pin
arrives 31.6 ps after the tiles' mean at FF in plain timing and 21.1 ps under
coupling, and the earliest ``scan_in`` pin 9.5 and 6.2 ps.

The tile's shares are larger than the tile needs, so that its own layout keeps room
for coupling on its boundary paths. The least delay of the data inputs stays 20 ps at
FF, measured at the earliest pin in the top's plain timing. The scan ports cross the
top from pins whose own shift budget is 1.5 ns, so the tile's shift budgets for
them add the top's wire and its ``scan_en`` tree. The scan links are timed in the
shift mode alone (section 7.3).

The top's coupling check reads these budgets from the tile's SDC and judges every
tile pin against them at SS and FF in both modes, plain and under coupling.

Flat timing across the hierarchy (``make check-flat``) reads both levels' routed
netlists and the parasitics of their sign-off runs, and times the engine at SS and
FF in one session a corner. In run 07 it gave +6.6 ps of setup at SS and
+8.4 ps of hold at FF.


11 Sizes and margins
====================

The main sizes and margins are listed below.

==============================  ====================================================
Item                            Derivation
==============================  ====================================================
Throughput                      185 - 156 = 29 cycles a block (16 %), 185 - 160.09 =
                                24.9 cycles measured
Latency                         17 - 11 = 6 cycles
Block store                     8 cycles between tile 7's last read and the next write
Window                          16 word columns, 9 read, 7 filled ahead
Stream input budget             833 - 375 - 25 = 433 ps (reference),
                                833 - 330 - 25 = 478 ps (block)
Result output budget            833 - 415 - 25 = 393 ps
AXI4-Lite budgets               1,666 - 670 - 25 = 971 ps in, 1,666 - 750 - 25 = 891 ps
                                out
Between the two clocks          833 - 65 = 768 ps setup (nearest edges 833 ps apart)
Tile cost                       33,468 of 65,535 in 16 bits, no saturation
SAD field                       16,320 of 16,383
Tile flops a chain              452 to 477 of 500
Top flops a chain               475 to 485 of 500 on ``clk``, 70 of 250 on
                                ``axil_clk``
Tile utilization                62.74 % in the band of 62.0 to 63.48 %
Top die area                    391.824 x 270.000 um, goal at most 110,500 um2
Channels                        9.936 um of 10 um
Spine routing                   at most half of the free horizontal tracks at any cut
Flop fanout in a tile           13 loads at most after synthesis, limit 20
==============================  ====================================================


12 Verification
===============

12.1 Model and cases
--------------------

The reference model (``model/callao_model.py``) computes every result bit for bit from
the two stream files of a case. ``model/gen_cases.py`` writes the nine cases in
``tests/cases/`` from fixed seeds. ``tests/cases/README.rst`` describes the first
eight, and the sign-off's lock check holds that file to its locked text, so the ninth
is described here. The cases ``sweep`` and ``sweep_swapped`` place the best of a
block at every tile, strip column and reference, once with a SAD below 1,024 and
once above it across the two cases.

Case ``far_vertical`` puts weighted-copy bests where \|mvd_y\| is 8,192 or more.
Only there does the halved vertical count reach 16 at the top (section 4.3), so only
such a best shows the fifth lambda row of ``rate_y``. Its four blocks read nine
column fills each (36 in all), about 2,471 cycles by the model's estimate, and are
listed below.

=====  ======  =======  ======  ================  ===========================================
Block  Lambda  ORG_MVY  PMVY    WEIGHT (w, o, d)  Best (ref 1, SAD 0)
=====  ======  =======  ======  ================  ===========================================
0      1       -2,048   4,095   3, 20, 1          a random row, mvd_y -12,287 + 4 dy
1      4,095   2,047    -4,096  5, -60, 2         a random row, mvd_y 12,284 + 4 dy
2      100     2,000    -144    1, -40, 0         dy 12, mvd_y 8,192, next to 8,188 at dy 11
3      2,048   -2,000   272     7, 9, 3           dy 20, mvd_y -8,192, next to -8,188 at dy 21
=====  ======  =======  ======  ================  ===========================================

12.2 Testbench runs
-------------------

The self-checking top-level testbench (``tb/callao_tb.sv``) drives the stream files
and compares every result bit for bit. Its 12 runs are listed in ``design.json``
(``bench.plusargs``), and the tile's sign-off runs the same 12 with the top around
the tile. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Content
   * - ``+test=workload``
     - sustained run, prints ``FIGURE cycles_per_block`` and fails above 185 cycles a
       block
   * - ``+test=row_change +then=status_edges``
     - reference stream at half rate, then with random gaps of 1 to 4 cycles;
       then STATUS read at every ``clk`` edge from L - 4 to L + 4 around a block's
       last read (L) and from A to A + 8 after the last row of the column that a
       loaded block waits for (A), one read a run from a core reset, each held to
       the full word that interface section 4.2 gives
   * - ``+test=short_resets``
     - one-cycle core resets at 8 successive cycles of a block's first strip, each
       followed by the first block of ``extremes``, then case ``rate_terms``
       (back-to-back blocks, best in dy 24 to 31)
   * - ``+test=weight_change``
     - every shift d, and fails unless a WEIGHT write meets a waiting fill
   * - ``+test=stalls``
     - workload with stalls on every stream (below)
   * - ``+test=resets +verilator+rand+reset+2``, seeds 11 and 21
     - from a random start state, each reset alone in mid-traffic, both together at
       the minimum length, an access offered through each reset, and pulses of 1 to
       4 cycles on each reset, with the stop and resume edges of the stream and
       AXI4-Lite ports judged at every edge
   * - ``+test=reset_phase +verilator+rand+reset+2``, seeds 12 and 22
     - from a random start state, each reset at the minimum length, started at 5
       ``axil_clk`` edges and 4 ``clk`` edge positions of a write and of a read
   * - ``+test=sweep``
     - case ``sweep``
   * - ``+test=stalls +seed=2
       +case=row_change,weight_change,extremes,ties,rate_terms,far_vertical``
     - stalls on six cases in turn, with a core reset between them; this run also
       takes the ``ties``, ``extremes`` and ``far_vertical`` cases
   * - ``+test=stalls +seed=3 +case=sweep_swapped``
     - stalls on case ``sweep_swapped``

The sign-off allows 12 runs. The random start comes from the simulator's own
plusargs, which give every flop and bench variable a random value. Every run also
requires cost bits 19 to 16 of each result to be zero.

In the stall runs the reference stream has random gaps of 0 to 6 cycles and the
block stream of up to 6. ``res_ready`` is random, and at every fifth result it is
held low for 480 to 1,119 cycles, long enough for the search to wait for a result
slot, which the run requires. ``s_axil_bready`` and ``s_axil_rready`` fall for 1 to
48 cycles at a time, and STATUS is polled between the stream writes.

12.3 Project checks
-------------------

The project's own checks are make targets. ``make checks`` runs every one of them
but ``check-flat-extracted``, ``check-bumps``, ``equivalence-<level>`` and
``readback``. They read what the layout stages left and rebuild nothing. Each check
must be seen to fail on a planted fault. The ``-fault`` targets, run by
``make check-faults``, plant the fault in a copy and pass only when the check fails
on it with its own failing verdict. Besides, every whole sign-off run plants the
``[[fault]]`` entries of ``signoff/sad_tile.toml`` and ``signoff/callao_ime.toml``
in its own copy of the project, and its ``faults`` check passes only when each check
passes on the clean copy and fails on the planted one. The checks and their faults
are listed below.

==========================  ====================================  ==========================================
Target                      Check                                 Planted faults
==========================  ====================================  ==========================================
``check-latency``           latency of every block and every      ``check-latency-fault``, top
                            tile pass                             ``latency_merge_wait``
``check-xreset``            four-state simulation from an         ``check-xreset-fault``, top
                            unknown start, no control output      ``xreset_head_valid``
                            unknown after minimum resets
``check-scan-<level>``      trace and shift simulation through    ``check-scan-<level>-fault`` (two flops
                            every chain, in the order that the    swapped, a chain cut), top
                            level last stitched                   ``scan_swapped_flops``, tile
                                                                  ``scan_cut_chain``
``check-slvt-<level>``      SLVT share of the level's newest      ``check-slvt-<level>-fault``, both levels
                            netlist, at most 25 %                 ``slvt_everywhere``
``check-<level>``           floorplan check of the placed level:  ``check-<level>-fault``, top
                            utilization, keep-outs, macros,       ``floorplan_wide_channel``, tile
                            channels, pin sides and layers,       ``floorplan_flop_fanout``
                            routing layers, chains, and flop
                            fanout in the tile
``check-utilization``       utilization of the routed tile        ``check-utilization-fault``, tile
                            against its band                      ``utilization_wide_rows``
``check-flat``              flat timing of both routed levels at  ``check-flat-fault``
                            SS and FF, with the parasitics of
                            the last sign-off runs
``check-flat-extracted``    the same, with parasitics extracted   top ``flat_short_period``
                            by the hand-off's extraction stage
``check-bumps``             committed supply feed points against  none
                            the floorplan's
``equivalence-<level>``     equivalence of the placed netlist to  none
                            the RTL
``readback``                hand-off folder read as chip          ``readback-fault`` (a shorter clock, a
                            integration reads it: manifest, each  wider LEF, a pin missing from the LEF)
                            level's timing by mode at the slow,
                            typical and fast corners, and LEF
                            size and pins against the GDS
``check-result-count``      the result counter alone through      ``check-result-count-fault``, top
                            71,300 transfers and its wrap         ``count_nine_bits``
``check-clock-balance``     mean register arrival of              ``check-clock-balance-fault``, top
                            ``axil_clk`` less ``clk``, 0 to       ``balance_delay_removed`` (the root delay
                            41.6 ps at SS and FF, with the        taken out)
                            sign-off's parasitics
``report-cells``            cells and power of the top by class   ``report-cells-fault`` (a cell and a power
                            (new in 1.2)                          row of no class)
``report-hold``             hold buffers by class and need at FF  ``report-hold-fault`` (no parasitics)
                            (new in 1.2)
``check-spares``            spares of each level: tied inputs,    ``check-spares-<level>-fault``, both
                            open outputs, outside trees and       levels ``spares_region_removed`` (a
                            chains, reach of every cell that a    region's clusters removed), and
                            change can touch (new in 1.3)         ``check-spares-<level>-used``
``report-spare-slack``      endpoints with less slack than one    ``report-spare-slack-fault`` (no clock,
                            spare gate, clock arrivals of gated   no SPEF, no register)
                            and ungated leaves, by region (new
                            in 1.3)
``report-coupling``         the top's worst setup and hold with   ``report-coupling-fault`` (a coupling
                            the router's coupling-aware timing    factor of 1, an unrouted database)
                            and the nets that coupling moves
                            most (new in 1.3)
==========================  ====================================  ==========================================

``make readback-fault`` plants its faults in a linked copy of the hand-off folder. It
is run apart from ``make check-faults``, because it needs the hand-off views. The
top's flat timing and clock balance faults in the sign-off use
``check-flat-extracted`` and ``check-clock-balance-extracted``, because the
sign-off's own parasitics are not in that copy. The ``report-`` targets give
figures for the run records and fail only when a cell, a power row or a hold
buffer cannot be classed. ``check-bumps`` and the equivalence
targets have no planted fault. The equivalence proof passes only on the tool's exit
code 0.

``check-flat`` also holds the release's floors, setup of at least 10 ps at SS and
hold of at least 5 ps at FF (new in 1.3).

The routed utilization counts every cell but fillers and decaps over the rows'
extent, as the sign-off's utilization figure does. It must be at least 62 % and at
most 62 % x (h + 2.16 um) / h, where h is the core height, because the outline
grows in steps of 2.16 um. At h = 90.720 um the band is 62.0 to 63.48 %.

12.4 Mutants and known weaknesses
---------------------------------

The sign-off mutant check caught 17 of 30 on the first bench (run 04). The sweep
cases, the long result holds and the AXI4-Lite back-pressure answered those
survivors. In run 07 the check caught 29 of 30 (20 of 20 in control logic) at the top and
29 of 30 (18 of 20 in control logic) in the tile. The survivors of runs 05 and 06, with the argument for
each, and the other known weaknesses are listed below.

============================  ==============================================================
Weakness                      Detail
============================  ==============================================================
Survivor at the top           ``acc_sum[13]`` inverted in ``tile_sum`` (tile 0, column 5,
                              raw). Bit 13 of a carry-save vector enters no carry, which the
                              equivalence tool proved for levels 3 to 5 of the tree, so the
                              inversion reaches only bit 13 of the stored sum. A pass reads
                              the accumulator 7 times in the tree and once in T3, so T3
                              takes the same vectors as without the mutant. The mutant
                              passed a directed case with the best on that accumulator and
                              SADs of 8,250 to 12,869. Over whole passes of one column the
                              equivalence tool gave no answer in a budget of 3,600 s, so it
                              stays listed.
Survivor in the tile          In T3, carry bit 13 of the first rate compressor (column 12,
                              weighted) loses its terms from ``acc_sum[13]``, which changes
                              the cost only when ``acc_sum[13]`` and ``acc_carry[13]`` are
                              both set. Every compressor input of a pass is part of a
                              partial SAD of at most 16,320, so no carry leaves bit 13 and
                              the two bits are never set together. The mutant passed a
                              directed case with weighted bests in column 12 of every tile
                              and SADs of 8,393 to 12,156. The equivalence tool gave no
                              answer in a budget of 3,600 s.
Control survivors in the      Two control mutants of ``tile_control`` survived the tile's
tile                          bench before ``+test=short_resets`` was added. With the reset
                              of ``t5_valid`` lost (93), a single reset edge copies
                              ``t4_valid`` into ``t5_valid``. A reset of two or more edges
                              then clears ``best_valid`` and changes only the held result,
                              which the merge does not read. A one-cycle pulse on ``rst_n``
                              gives the tiles one reset edge. Where it meets a pass in T4,
                              the tile raises ``best_valid`` after the reset and the merge
                              starts the next block from that stale minimum.
                              ``+test=short_resets`` applies the pulse at 8 successive
                              cycles of a first strip, which meets T4 of every tile once,
                              and checks the first block of ``extremes`` after each, so it
                              catches the mutant. ``t0_valid`` stuck at 1 (104) still
                              survives. It clocks the T1 and T2 registers of every column in
                              every cycle, which would add a row twice if ``row_valid`` fell
                              inside a pass. The sequencer sends the 39 rows of each strip
                              and the four strips of a block on successive cycles with no
                              stall, and a core reset restarts the block. The rows of a pass
                              are therefore never apart, each pass clears its accumulator at
                              its first row, and T3 takes the sums only at its last row. No
                              input at the top's ports can show this mutant.
Port reset register           The stream ports' own reset register decides a port edge only
                              after a one-cycle pulse on ``rst_n``. For longer pulses the
                              synchronizer output closes the ports at assertion and the
                              ready and valid flops keep them closed through release edge 4,
                              so a delay of that register is caught only by the one-cycle
                              pulse of ``+test=resets``.
Vertical rate of long codes   Bit 4 of the halved vertical count selects the fifth lambda
                              row of ``rate_y``. From the top's ports it is set only for a
                              weighted candidate where \|mvd_y\| is 8,192 or more, and
                              ``far_vertical`` has four such bests, at lambda 1 to 4095. The
                              sign-off's faults check plants a fault that subtracts that row
                              (``tests/faults/rate_row_subtracted.patch``), and the bench
                              fails all four results of the case on it.
                              For the raw copy the row needs \|mvd_y\| of 16,384 or more,
                              which only the tile's own ports can drive (section 6.2). The
                              tile's sign-off runs the bench with the top around the tile,
                              so that case of the row is not simulated.
Tile cost bits                The bench checks cost bits 19 to 16 of every result. It does
                              not see ``best_cost`` of each tile, because the sign-off fails
                              a bench that binds into the design, so a tile cost of 2^16 or
                              more that never becomes a block's best would pass.
SRAM start state              In the random-start runs the simulator gives all 256 words of
                              each SRAM model one random value.
============================  ==============================================================


13 Figures and estimates
========================

The sizes and floorplan figures of this document come from the run records in
``runs/``, listed below. The routed figures of both levels come from run 07, the
sign-off at commit 919a2d5.

==========================  ===================================================================
Record                      Figures taken
==========================  ===================================================================
01-tile-synthesis.rst       tile cells, flops and area, fanout after synthesis, 16 candidates
02-tile-placement.rst       tile outline derivation, chain lengths
03-top-placement.rst        top die, channel, spine and crossings, top chains and scan ports,
                            top cells, the top's IR drop estimate
04-first-mutants.rst        first mutant figures
05-tile-signoff.rst         tile cells and utilization, IR drop, power, clock tree, mutants
06-release-signoff.rst      bench figures, flat timing before the tile was sized again
07-closure-signoff.rst      tile outline and utilization, hold buffers, top die and spine,
                            both levels' sign-off figures, IR drop at the bump feed points,
                            flat timing, read-back of the hand-off
08-release-1.0.rst          release 1.0 at the release bars, read-back of the hand-off
09-release-1.1-record.rst   release 1.1: the ECO's figures, both tops' sign-off figures and
                            paths, clock arrivals of both tops
10-release-1.1.rst          release 1.1 at the release bars, read-back of its hand-off
11-release-1.2-record.rst   release 1.2: cell, power and hold classes of both tops, clock
                            arrivals at SS and FF, the top's sign-off figures and paths
12-release-1.2.rst          release 1.2 at the release bars, read-back of its hand-off
signoff.csv                 figures of the last recorded sign-off of each level
==========================  ===================================================================

The following figures are estimates:

* every timing figure on a path through an SRAM, because ``fakeram_256x64`` has a
  typical timing view only, which stands in at every corner with a 10 % derate,
* the power of the SRAMs, taken at 4 mW each, and every power and IR drop figure of
  the top that includes it,
* the top's timing in run 03, which used views of a placed tile abstract,
* the reference model's cycle counts in ``tests/cases/README.rst``.

Run 05 also states what the tile's sign-off could not check. ASAP7 has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins and no device was
extracted. The DRC deck ran on 36 of the die's 100 windows, one set of RC rules
serves the slow and the fast corner, 17 of 16,889 equivalence points rest on random
cycles, and the activity for power comes from a run without cell delays.


14 RTL freeze
=============

The RTL is frozen at the state that run 06 signed off, and run 07 left it
unchanged. The last change that the runs called for gave the top 12 scan chains of its
own, because its 5,325 flops on ``clk`` need 11 chains of at most 500 (run 03). The
outlines are listed below against the die-area goals of the locked limits.

==========  =======================  =============  ==================================================
Level       Outline                  Area goal      Derivation
==========  =======================  =============  ==================================================
sad_tile    89.424 x 92.880 um,      8,710 um2      (4,198.3 + 409.3) um2 x 1.07 / 0.62 = 7,952 um2
            8,305.7 um2                             of core, 62.74 % used after the tree and repair
                                                    (run 07)
callao_ime  391.824 x 270.000 um,    110,500 um2    4 tiles, 3 channels of 9.936 um and 2 margins of
            105,792 um2                             2.160 um wide, 2 tiles, the spine and 2 margins
                                                    high (run 07)
==========  =======================  =============  ==================================================

A later change to the RTL needs a reason from a report, a review or a failing test,
and a change to the architecture is reviewed again as the design review records.


15 Release 1.1
==============

Release 1.1 adds the read-only register RESULTS (interface document, section 4.3),
so that firmware can see that an engine still makes progress. It is made as an ECO
on the routed top of release 1.0, and the tile is unchanged. Sections 1 to 14
describe release 1.0 and stay true for it. Releases 1.0 and 1.1 are built from
commit 3d0ba9f, which this section describes. From release 1.2 on, the change is
folded into ``rtl/`` and ``tb/`` and the ECO has left the main line (section 16).

15.1 Result counter
-------------------

A 16-bit counter (``ime_result_count``, instance ``u_result_count``) counts in the
core domain at every ``clk`` edge at which ``res_valid`` and ``res_ready`` are high,
and wraps at 2^16. It takes the core reset from the merge's reset pipeline register
(``reset_merge``) as a synchronous reset, so it clears at edge 4 of the assertion
with the rest of the domain. The configuration read mux gains word 3, decoded from
address bits 7 to 2. As for STATUS, the path from the counter to the read data
register is an ordinary timed path between the two related clocks.

15.2 The ECO
------------

The 1.0 RTL in ``rtl/`` and the 1.0 layout scripts are not changed, so make rebuilds
the 1.0 top exactly. The change stands in ``eco/`` as a new module and patches to
the RTL and testbench, which ``make eco-src`` applies to a copy in
``build/callao_ime_eco1/src``. That copy is synthesized whole, as the reference of
the ECO's equivalence and RTL checks, and the counter alone, whose gates the ECO
stage puts in. The counter is synthesized with its transfer input 560 ps after the
clock edge, where the routed top brings it (415 ps of port budget, the port buffer
and the transfer gate). With 400 ps, synthesis hung the whole carry chain on it,
and the routed ECO missed setup by 62 ps at SS.

Word 3 reads 0 in release 1.0, so the change is made by adding logic only. The ECO
stage (``flow/callao_ime_eco1/eco.tcl``, ``make eco-callao_ime_eco1``) reads the
routed and filled 1.0 top and does the following:

#. takes the fill out, keeping the taps,
#. puts in the counter's gates under ``u_result_count``, with the register names of
   the patched synthesis, a gate for the transfer from the nets beside the result
   port buffers, and the reset from an existing buffered copy of ``reset_merge``,
#. puts a word 3 term into each of D[15:0] of the read data register through an
   AO21 gate, the 1.0 net staying on the gate's OR input, so that no 1.0 cell loses
   a load,
#. hangs count bits 0 to 7 and 8 to 15 on the two emptier of the three ``clk`` leaf
   nets nearest the counter, because all 16 on one leaf of 31 sinks slowed its edge
   to 60.4 ps at TT, over the 60 ps limit,
#. swaps the new flops for scan flops and puts them as one run on the ``clk`` chain
   of 475 flops (chain 106), between the two flops where the run adds least wire,
#. places the new cells in free sites of the spine with every 1.0 cell held, and
   checks that none moved,
#. repairs timing with every 1.0 cell and every untouched net held, routes the
   changed nets incrementally, repairs again on the routed wires, again on the
   changed nets only, and
#. puts the fill back and writes the final layout, netlist and chain order.

The ECO's sign-off configuration (``signoff/callao_ime_eco1.toml``, name
``callao_ime-eco1``) includes the locked limits of the top and names the routed
1.0 top as the frozen start, whose ports, pins, pin order, outline, placement and
clock tree are kept, with the 16 new flops allowed as new sinks of the clock tree.

15.3 Results
------------

Run 09 signed off the ECO top (``callao_ime-eco1``) together with the tile and the
1.0 top, from one clean checkout. The ECO added 113 cells (75 of the counter, 20 of
the transfer gate, the decode and the read terms, 18 buffers of the repair), and no
1.0 cell was moved, resized or removed. The sign-off counted 316 nets rerouted. The
main figures are listed below against release 1.0.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Setup, SS                       +4.8 ps             +3.3 ps
Hold, FF                        +10.1 ps            +10.1 ps
Flat timing, setup and hold     +6.6, +8.4 ps       +6.4, +8.4 ps
Static drop, ``VDD``            1.13 %              1.13 %
Power, TT                       211.6 mW            211.6 mW
Chain 106                       475 flops           491 flops
==============================  ==================  ==================

The worst 1.0 paths lost 1.0 to 2.9 ps, because rerouted nets pass beside their
wires. The counter's own worst path, from ``res_ready``, has +13.5 ps of setup, and
its paths into the read data register +147.9 ps of setup at SS and +180.8 ps of hold
at FF (``make report-crossings``). Run record 09 gives the paths.

15.4 Tests
----------

The ECO's testbench is release 1.0's with ``eco/tb.patch``. It keeps its own count
of result transfers with the clear edges of the interface document, checks every
read of RESULTS against it, and reads RESULTS at the end of every pass and every
test. The workload run compares the count with its 36 blocks. ``+test=results``
holds the cases that the review asked for (design review, E1 to E5): reads at the
same ``clk`` edge as a transfer and one and two edges after it, a read at each edge
of 30 core resets of 1 to 4 cycles with a result transferred at edge 2, a core reset
and a configuration reset alone in traffic, reads of 0x1C to 0xFC and writes to 0x0C
during traffic. It takes the place of the second seed of ``+test=resets`` in the
ECO's 12 runs. Three planted faults (word 3 reading 0, a count one edge late, a
count also cleared by the configuration reset) each fail the bench in every whole
sign-off run. The counter's width and wrap are checked by ``make
check-result-count``, which runs the counter alone through 71,300 transfers and one
wrap and fails a 9-bit copy. The mutant check drew one mutant in the new logic
(``count_q[7]`` stuck at 0), which the bench caught.

15.5 Clock arrivals
-------------------

This section records release 1.1. Release 1.2 balances the trees (section 16.5).

The two clock trees of the top were balanced each on its own, so the registers of
``clk`` and ``axil_clk`` are not reached together. ``make report-crossings`` on the
parasitics of run 09 gave the arrivals and costs below, for both tops.

=========================================  ==================  ==================
Figure                                     Release 1.0         Release 1.1
=========================================  ==================  ==================
``clk`` registers, mean arrival, SS        430.6 ps            430.8 ps
``axil_clk`` registers, mean arrival, SS   138.6 ps            138.7 ps
Hold buffers, ``axil_clk`` to ``clk``      462 of 2,911        456 of 2,923
Least setup, ``axil_clk`` to ``clk``       +9.2 ps             +6.3 ps
Least hold, ``axil_clk`` to ``clk``, FF    +90.0 ps            +90.3 ps
Least setup, ``clk`` to ``axil_clk``       +76.1 ps            +67.2 ps
=========================================  ==================  ==================

A hold buffer is counted by the clocks of the worst hold path through it. Paths from
the configuration registers into the core (WEIGHT into the reference intake)
launch about 290 ps before their capture, so they carry about 290 ps of hold
delay (15 buffers on the worst of them), and at FF they still keep 90 ps more hold
than they need. Their setup margin is what the buffers leave. Paths the other way,
STATUS and RESULTS into the read data register, lose the same 290 ps of setup and
keep more than 67 ps.

Bringing the ``axil_clk`` registers to the ``clk`` registers' mean arrival within
41.6 ps, the rule of section 10.5 for port registers, would add about 290 ps of
delay to the ``axil_clk`` tree. That changes the clock tree of the frozen top, moves
the AXI4-Lite port budgets with it, and leaves the hold buffers in place, so it was
not made as part of the ECO. The ECO's new paths meet with the margins above, so the
imbalance was left for the next layout of the top, release 1.2.


16 Release 1.2 (new in 1.2)
===========================

Release 1.2 is a new layout of the top from synthesis, with release 1.1's function.
Its ports, pins, pin order, die, rows, tile and SRAM places, power grid and bump feed
points are release 1.1's, and the tile is release 1.0's, unchanged. It removes the
cells and power that the 1.1 top carried without need, and it balances the two clock
trees. Every figure of this section comes from run 11 (``runs/11-release-1.2-record.rst``)
unless another run is named.

16.1 Sources
------------

``rtl/`` is release 1.1's RTL, text for text, with ``rtl/ime_result_count.sv``, and
``tb/callao_tb.sv`` is release 1.1's testbench (section 15.4). Both equal what
``make eco-src`` writes on commit 3d0ba9f. The testbench keeps twelve runs, the most
that the sign-off takes, so ``+test=results`` keeps the place of the second seed of
``+test=resets``. The three bench faults of release 1.1 patch ``rtl/`` directly, and
``make check-result-count`` checks the counter's width and wrap. No RTL changed
beyond the fold.

16.2 Where the 1.1 top's cells and power went
---------------------------------------------

``make report-cells`` sorts the top's placed cells by the step that made them and
gives each class its power from the sign-off's power table (TT, workload run).
``make report-hold`` sorts every hold buffer by the worst hold path through it at FF.
On release 1.1's layout (the 1.0 top of run 10, which the ECO top follows within 113
cells) they gave the figures below.

=================================  ==========  ==========
Class                              Cells       Power
=================================  ==========  ==========
Synthesized flip-flops             5,395       5.88 mW
Synthesized logic                  10,440      1.69 mW
Electrical repair                  11,082      6.51 mW
Placer buffers (setup class)       6,938       3.99 mW
Hold buffers                       2,911       0.21 mW
Clock tree                         553         3.24 mW
Port buffers and ties              280         0.01 mW
Top's own cells                    37,599      21.53 mW
=================================  ==========  ==========

The causes were the following.

* 10,914 of the electrical repair buffers came from the route stage's repair on
  global routes, which buffers nets into and over hardened blocks and nets that
  neighbours may disturb, for crosstalk. No limit of this specification asks for
  that. 4,656 of them sat on the broadcast from the feeder copies to the tiles.
* The buffers of the setup class were put in by the timing-driven placement before
  any path was timed as failing (the stage logs and netlists of the build). In
  release 1.2 the same class is trees of 1 to 2 cells on 1,896 nets and 435 cells
  of the ``scan_en`` tree, none of which a driver or placement change was found to
  remove.
* 1,634 hold buffers sat on scan links. The top's chains were stitched by place,
  and a link from the flops of one clock gate to those of another crossed branches
  that are reached up to 40 ps apart (1,738 of the 1,796 link buffers of the first
  folded layout).
* 545 hold buffers sat on paths between the clocks, which launch about 180 ps
  before their capture at FF.
* 244 sat before SRAM pins, whose inputs need 50 ps of hold, because each SRAM was
  clocked with its nearest leaf by a buffer of the leaf's cell, 17 to 42 ps after
  the registers that write it.

16.3 Layout
-----------

The top's flow changes in five places, each at the cause above.

* The repairs keep to the library's slew, capacitance and fanout limits and to the
  constraints. The crosstalk cures are turned off at placement, and the setting is
  kept in the database for later stages (``tools/README.rst`` names the command).
* The nets from the feeder's polarity inverters to the tiles' pins, and from the
  tiles' result pins to the capture register, are planned by
  ``flow/callao_ime/broadcast.tcl`` after the first placement. The wire's RC is the
  mean of M4 and M5 from the kit's RC settings (0.0198 kohm and 0.181 fF a micron),
  and each driver's resistance is the slope of its Liberty rise table near the
  working point (BUFx6f 1.17 kohm, a tile result pin 2.19 kohm at SS). Each net
  takes the smallest inverter whose Elmore delay to the farthest pin is at most
  150 ps, with an edge of at most 100 ps. A net that no inverter serves gets BUFx6f
  repeaters at equal steps towards its farthest pin. The 150 ps is what is left of
  the tile's 240 ps input budget (section 10.6) after a flop's 45 ps clock to output
  at SS and the 5 % derate, less a margin. A result has 200 ps, of which the select
  and setup take 50 ps. Of 2,576 nets, 2,191 drivers were sized, 247 nets took 308
  repeaters and 3 stayed over the aims.
* The top's chains take the flops of each clock gate one after the other, ordered
  by the mean place of each gate's flops. Only the flops on no gate are stitched
  one by one. This lengthened the top's chain wire at placement from 12.1 mm to
  25.1 mm.
* Each SRAM's clock buffer is a BUFx12f hung two levels above the nearest leaf,
  so that the SRAM is clocked ahead of the registers that write it. On the flow's
  extraction its write paths keep 241 ps of setup at SS and its read paths 189 ps.
* After the tree, a chain of SLVT BUFx4 at the root of the ``axil_clk`` tree brings
  the ``axil_clk`` registers' mean arrival to within 0 to 41.6 ps after the ``clk``
  registers', at both corners (section 16.5).

16.4 Hold buffers
-----------------

The target is at most 1,460 hold buffers, half of release 1.1's. ``make report-hold``
derives each class's need from its FF launch and capture arrivals, the uncertainty
(8 ps, 48 ps between the clocks) and the hold times, as the delay that its paths
would lack without the buffers. The count that a class calls for is each
endpoint's need plus the 10 ps hold margin of the repair, in buffers of the class's
mean delay. The 1.2 top gave the figures below.

==================  ===========  ===========  =================  ===============
Class               Placed       Called for   Capture less       Need, worst
                                              launch, mean
==================  ===========  ===========  =================  ===============
Crossing            214          92           +46.4 ps           +43.9 ps
Tile input          23           3            -87.1 ps           -8.2 ps
SRAM input          8            0            -21.4 ps           -20.4 ps
Port input          252          86           +34.6 ps           +28.8 ps
Port output         7            0            +107.5 ps          -62.6 ps
Scan link           253          68           +20.2 ps           +10.5 ps
Tile output         1            0            +129.8 ps          -58.3 ps
Internal            296          2            +33.8 ps           -5.4 ps
Total               1,054        251
==================  ===========  ===========  =================  ===============

The design needs 251 of the 1,054. The rest are placed by the repairs on the
placement and global-route estimates, which read hold at FF more pessimistic than
the extracted wires do, and they cost 0.12 mW. Release 1.1's layout showed the same
(1,596 called for of 2,911). The crossing paths need the most delay for each path
because of the 48 ps uncertainty between the clocks, the 5 % derates over two
insertion delays that share no clock path, and capture registers reached after the
launch registers. ``make check-clock-balance`` derives each crossing path's need at
FF from its launch and capture arrivals, the 48 ps and the flop's hold time. The 25
paths from ``axil_clk`` into the core that carry hold buffers need 61.0 ps on
average (65.3 ps at most), 16.1 ps less than their delay without the buffers on
average and 6.8 ps more at most. The 23 paths the other way, into the read data
register, need 113.1 ps on average, because their ``axil_clk`` capture registers
are reached after the ``clk`` launch registers.

16.5 Clock arrivals
-------------------

The ``axil_clk`` tree is built with the ``clk`` tree, and then a chain of buffers at
its root delays it. The flow adds one SLVT BUFx4 at a time and legalizes it, while
the next one, by the last one's step, brings the farther corner nearer the middle of
the window (20.8 ps). A chain of LVT buffers landed 23 ps further from ``clk`` at SS
than at FF, since its delay falls more from SS to FF than the ``clk`` tree's, so the
SLVT buffer is used. The route stage checks the offset again on the extracted wires
and stops outside the window. Sixteen buffers stand at the root.

``make check-clock-balance`` times the routed netlist with the sign-off's parasitics
at SS and at FF, one session a corner, and fails when either offset lies outside 0
to 41.6 ps. Its planted fault takes the buffers out of a copy of the netlist. The
figures below are the sign-off's mean arrivals of each clock's registers.

=====================  ==================  ==================
Figure                 Release 1.1         Release 1.2
=====================  ==================  ==================
``clk``, SS            403.4 ps            450.2 ps
``axil_clk``, SS       129.8 ps            468.8 ps
Offset, SS             -273.6 ps           +18.5 ps
``clk``, FF            233.3 ps            258.9 ps
``axil_clk``, FF       67.4 ps             286.0 ps
Offset, FF             -165.9 ps           +27.2 ps
=====================  ==================  ==================

The own check counts every register of each clock and gave -292.0 ps at SS on
release 1.1 and +16.0 ps at SS on release 1.2. The AXI4-Lite port budgets count from
the ``axil_clk`` registers' mean arrival, so the block's sign-off holds, but at the
pins every AXI4-Lite input is now sampled and every output launched about 340 ps
later at SS and 220 ps later at FF than in release 1.1. The integration notes
(section 2.1) give this as a change from release 1.1.

16.6 Results
------------

The main figures are listed below against release 1.1 (run 09, ECO top).

==================================  ==================  ==================  ==========
Figure                              Release 1.1         Release 1.2         Target
==================================  ==================  ==================  ==========
Top placed cells, own               37,712              22,909              31,000
Top logic power, TT                 21.5 mW             17.4 mW             19.4 mW
Hold buffers                        2,923               1,054               1,460
Setup, SS                           +3.3 ps             +43.4 ps            +4.8 ps
Hold, FF                            +10.1 ps            +15.1 ps            +8.0 ps
Shift setup, SS                     +1,624.0 ps         +1,794.3 ps
Flat timing, setup and hold         +6.4, +8.4 ps       +20.4, +8.4 ps      met
Static drop, ``VDD``                1.13 %              1.13 %              2 %
Engine, sign-off figure             211.6 mW            207.3 mW
Engine, each SRAM once              179.6 mW            175.3 mW
Workload energy, each SRAM once     about 1,047 nJ      1,026 nJ
==================================  ==================  ==================  ==========

The sign-off's engine power counts each SRAM twice, its Liberty power at the
workload (27.6 mW for eight) and the 4 mW each that the drop analysis adds (32.0 mW).
The IR analysis keeps that allowance, which is conservative, and the engine figure
with each SRAM counted once is the sign-off figure less 32.0 mW. The workload
energy is scaled by the same ratio.


17 Spare cells (new in 1.3)
===========================

Release 1.3 is a new layout of both levels with release 1.2's function. It carries
spare cells in the base layers, so that a later change of a few gates and flops can be
made in the metal layers alone, on every copy of the tile at once or in one unit of the
top. A metal-only change re-wires existing cells. It adds no cell, moves none, and can
neither resize a cell nor change its threshold. The RTL, testbench, modes, clocks and
port budgets are release 1.2's. The top's die, core, pins, pin order, tile and SRAM
places, power grid and bump feed points are release 1.1's by the top's ``[frozen]``
start, and the tile's die, core, pins and pin order are release 1.0's by the tile's
``[frozen]`` start (``signoff/start/sad_tile_1.2.def``, cut from the release 1.2 tile
by ``make outline-tile-1.2``). Every figure of this section comes from run 14
(``runs/14-release-1.3-record.rst``) unless another run is named.

17.1 Design cases
-----------------

A spare must serve the changes that a metal-only release usually carries: a changed
condition, a missed term, an extra enable or a status bit. Reach is wire length
(Manhattan distance) from the cell of the logic that the change touches.

====================  ===============================  ==========
Level                 Largest change served            Reach
====================  ===============================  ==========
Tile                  8 gates and 1 flip-flop          15 um
Tile                  16 gates and 2 flip-flops        30 um
Top, in one unit      16 gates and 4 flip-flops        30 um
====================  ===============================  ==========

The logic that a change can touch is every standard cell but the physical cells
(taps, fillers, ties), the spares, the clock network (every cell from a clock port to
the clock pins of flops, clock gates and macros) and the port buffers (every buffer
and inverter that a path of buffers and inverters alone joins to a port, which takes
in the scan links between the tiles and the die edge, the ``scan_en`` tree and the
repeaters behind the stream ports). This rule, not a list, sets the cells that
``make check-spares`` counts (section 17.5).

17.2 Clusters
-------------

Spares are grouped in clusters of the kinds and drives that the level's logic uses.
They are LVT and of the x1 and x2 drives, because a metal-only change can change
neither. Each input is tied low through one of the cluster's two tie cells, which
drive at most 16 inputs (tile) and 17 (top), under the fanout limit of 20 that the
flow keeps. Outputs are left unconnected. The flops are scan flops, so that a used one
can join a chain through its scan pins, and their clock pins are tied low too, so they
draw no clock power and stay out of the clock trees.

==================  =================================================  ===========
Level               Cells of one cluster                               Area
==================  =================================================  ===========
Tile                INVx1, INVx2, NAND2x1, NAND2x2, NOR2x1, AOI22x1,   1.327 um2
                    OAI22x1, XOR2x2, SDFHx1, 2 TIELOx1
Top                 the tile's, and NOR2x2, BUFx2 and a second SDFHx1  1.910 um2
==================  =================================================  ===========

A tile cluster holds exactly the smaller tile case, eight gates and a flop, so one
cluster within 15 um serves it and two within 30 um serve the larger case. A top
cluster holds ten gates and two flops, so two within 30 um serve the top's case with
four gates to spare. The spare clock gates are ICGx1, two at the tile's control logic
and one at each unit of the top, with their enable and test enable tied low until a
change connects the test enable to ``scan_en``.

17.3 Counts
-----------

The tile core is 87.264 x 90.720 um (7,916.6 um2). Diamonds of 15 um reach cover
450 um2 each, so a cover of the tile takes at least 18 clusters. The sites aim 1 um
inside each reach, for the spread of a cluster about its site (about 1.3 um) and the
1 um bins of the cover, which leaves 392 um2 a cluster and 21 clusters for the inner
core. The clusters that reach past the core's edges and one cluster of each region's
own bring this to 30. The larger case needs no more, since every site of the diamond
lattice has four neighbours 28 um away.

The tile may stand within 62.00 to 63.48 % of its core (section 10.1), 4,908.3 to
5,025.5 um2 of cells, and release 1.2 stood at 62.74 % (4,966.9 um2). The 30
clusters and two clock gates take 40.3 um2, which leaves 18.3 um2 of the band for
hold buffers beyond release 1.2's. The rebuilt tile needed none: it stands at
63.16 % (5,000.0 um2), and its other cells take 7.2 um2 less than release 1.2's.

The top's case asks for two clusters within 30 um, which a square grid of the reach
gives. The top's spine is not tight, so its 63 clusters sit at every unit and at both ends
of the spine, 895 cells in all with the 13 clock gates. The top's own cells stay
under the target of 24,500 (section 17.9).

17.4 Placement
--------------

The spares are placed by the stage ``flow/stages/spares.tcl`` after global placement,
from a query of the data flow. Each cell that a change can touch takes the region of
the registers that it feeds (the nearest downstream flop by name, or for a cell that
feeds only ports and macros, the cell that drives it).

=======  ==========================================================================
Level    Regions, by register name
=======  ==========================================================================
Tile     ``sad`` (the 16 candidate columns' SAD trees), ``rate`` and ``minimum`` (the
         cost reduction), ``result`` (the ``best_`` registers), ``store``,
         ``control`` and ``intake`` (the row registers and their gate)
Top      ``ref`` (reference intake and weighting), ``block``, ``feeder0`` to
         ``feeder3`` (the four feeder copies), ``feeder``, ``merge``, ``config``,
         ``window`` (the SRAM wrapper logic), ``sequencer``, ``reset``, ``count``,
         and the zones ``west`` and ``east`` (the last 40 um at each end of the spine)
=======  ==========================================================================

Each region and zone first gets the site where one cluster serves most of its own
cells. A lattice of the reach then covers the rest of the logic, at the offset that
needs the fewest sites once the sites that no cell needs are dropped, and sites are
added where cells are still short. Sites stand in rows, clear of the SRAMs by
4.32 um at the top, where the spine's crossings crowd the routing most. Each cluster
is legalized in the rows beside its site and locked there, so that the legalizer moves
the logic around it and no later step moves a spare. Gates, ties and tie nets are
``dont_touch``, and the flops too, since the tree builder takes them as they are, so
no repair uses, sizes or removes a spare. Instances are named
``spare_<region>_<NN>_<role>`` and tie nets ``spare_<region>_<NN>_low<k>``. The stage
counts the spares within reach of every cell by its legal place and stops if a cell
is short.

.. figure:: images/sad_tile_spares.png
   :width: 90 %

   The release 1.4 tile with its spare clusters in red (runs 23 and 24), flops in
   green, the pins on the bottom edge.

The clusters of each region are listed below.

=======  ================================================================  ========
Level    Region and clusters                                               Clusters
=======  ================================================================  ========
Tile     ``sad`` 19, ``rate`` 5, ``store`` 2, ``control`` 1 (with the      30
         two clock gates), ``minimum`` 1, ``result`` 1, ``intake`` 1
Top      ``ref`` 9, ``block`` 9, ``feeder0`` 9, ``feeder3`` 8,             63
         ``west`` 5, ``window`` 5, ``feeder`` 4, ``feeder2`` 4,
         ``east`` 2, ``feeder1`` 2, ``merge`` 2, ``config`` 1,
         ``count`` 1, ``reset`` 1, ``sequencer`` 1
=======  ================================================================  ========

17.5 Spare check
----------------

``make check-spares`` reads each level's final DEF and netlist, which must agree on
every spare's name, master and pins, and reports the spares by kind, master and
region. It fails if an unused spare has an input that no tie drives, an output on a
net with another pin, a pin on the clock network or a scan pin shared with another
flop, if a tie drives more than 20 inputs, or if a cell that a change can touch has
fewer unused spare gates or flops within reach than a design case needs. Spares named
in ``flow/LEVEL/spares_used.txt`` (empty in release 1.3) are skipped by the tie, tree
and chain rules and count for no reach. The check also gives each spare flop's wire
distance to the nearest pin of a gated and of an ungated clock leaf. Its planted fault
removes every cluster of the region with most clusters (the ``[[fault]]``
``spares_region_removed`` of each level), and ``make check-spares-LEVEL-used`` connects
one spare gate in a copy and passes only when the check passes with a used list that
names it and fails without it. CI runs the check and both targets on the tile.

The sign-off takes the spares as they are, and no entry of its configurations names
them. Its structure, equivalence, RTL comparison, power and ``constrained``
checks passed with them in run 14. The project's own timing scripts list the
unclocked pins and pass those of ``spare_`` flops alone.

The scan check counts the unused spare flops apart, by their ``spare_`` names, as
outside the chains, and every other flop is still in a chain of at most 500 flops
(the tile's 12 chains hold 447 to 478 flops and the top's own 481 to 486, run 15).

17.6 Clock of a used flop
-------------------------

A used spare flop takes the clock of the logic that it joins. A data bit takes the
nearest gated leaf of its region. Every spare flop of the tile but the control
cluster's has one within 7.9 um of routed wire, so it is clocked within 3.0 ps of its
region at SS and 4.3 ps at FF. The control region's only gated leaf serves the seven
``t3_`` flops behind ``u_tag_gate``, 55 um from the control cluster, so a control data
bit takes the ungated leaf of the control flops instead. A control or status bit that
must reset takes an ungated leaf, which keeps running while the stage is idle. The
tile's 15 ungated flops of ``u_control`` stand on two leaves, ``clknet_leaf_58_clk``
(10 flops) and ``clknet_leaf_59_clk`` (5 flops), 7.2 um of wire from the control
cluster's flop and up to 79.6 um from the farthest ``sad`` flop (run 16). A new gated
clock of its own comes from a spare clock gate, two at the tile's control cluster and
one in each unit of the top, with its test enable on ``scan_en``.

``make report-spare-clock`` connects each spare flop's clock pin, in memory, to its
nearest ungated leaf and to its region's nearest gated leaf, estimates the new wire
with the tree's M5 resistance and capacitance, and times the flop at SS and FF. The
arrival is the routed leaf's mean with the sign-off's parasitics plus the flop's
estimated offset from it, which holds the added wire and load. The cost is that
arrival less the region's gated mean. A late flop loses setup at SS when it launches
into the region and hold at FF when it captures from it, and an early flop the other
way. The table below gives a status bit at the farthest spare flop of each region on
run 16's tile, with the mean change at the leaf's own flops.

============  ========  ================  ============  ============  ===========  ===========
Tile region   Wire to   Arrival, SS / FF  Setup lost    Hold lost     Leaf flops,  Leaf flops,
              the leaf                    at SS         at FF         SS           FF
============  ========  ================  ============  ============  ===========  ===========
``sad``       79.6 um   247.4 / 136.2 ps  30.7 ps into  26.0 ps from  +8.8 ps      +4.6 ps
``rate``      48.4 um   231.9 / 122.1 ps  15.5 ps into  11.6 ps from  +12.3 ps     +4.8 ps
``result``    28.9 um   223.2 / 117.0 ps  5.7 ps into   5.2 ps from   +8.2 ps      +3.4 ps
``minimum``   17.0 um   221.6 / 115.9 ps  4.4 ps into   4.4 ps from   +2.8 ps      +1.3 ps
``store``     10.9 um   218.8 / 114.0 ps  0.3 ps from   1.4 ps from   +1.9 ps      +0.9 ps
``control``   7.2 um    218.2 / 113.9 ps  0.7 ps from   0.8 ps into   +0.9 ps      +0.5 ps
``intake``    48.9 um   232.5 / 123.9 ps  13.9 ps into  11.3 ps from  +6.3 ps      +3.0 ps
============  ========  ================  ============  ============  ===========  ===========

The ungated leaves arrive at 216.4 and 211.9 ps at SS and at 112.8 and 111.0 ps at FF.
The added wire costs about 4 ps for each 10 um at SS and 3 ps at FF, with its load. A
status bit more than about 25 um from the leaf therefore loses more hold than the
tile's 5 ps target, so such a change must be timed with that wire and may need a hold
buffer from a spare cluster on the paths that it captures. The added load also makes
the leaf's own control flops later, by up to 17.2 ps at SS (``spare_sad_28_flop0`` on
``clknet_leaf_59_clk``), and their paths must be timed again with it. The figures rest
on a placement estimate of the new wire and are not a routed result.

At the top 3,920 ``clk`` registers stand on gated leaves and
1,421 on ungated ones, and the ungated leaves arrive 3.1 ps later at SS and 1.9 ps
later at FF on the mean, so an ungated leaf gains setup into a gated region (up to
10.4 ps in ``block``) and loses as much hold the other way. ``ref``, ``feeder``,
``merge``, ``sequencer``, ``reset`` and ``count`` have only ungated registers, and
their used flops take their own leaves at no cost. The 70 ``axil_clk`` registers are
all ungated, and a used flop on ``axil_clk`` takes a leaf of the ``config`` unit.

17.7 Slack for a metal-only change
----------------------------------

A spare gate costs its own delay on a path that was closed without it. The report
takes the delay of an LVT NAND2x1 and an LVT INVx1 with 15 um of wire between them,
driving two NAND2x1 loads, timed by the timer with the 5 % derates: 51.3 ps at SS
and 19.7 ps at FF. It counts, by region, the endpoints whose setup at SS is under
the first figure and whose hold at FF is under the second, with the sign-off's
parasitics.

=============  =========  ================  ===============  ============  ===========
Region         Endpoints  Setup < 51.3 ps   Hold < 19.7 ps   Least setup   Least hold
=============  =========  ================  ===============  ============  ===========
``sad``        6,448      61                139 (137 SI)     33.1 ps       10.1 ps
``rate``       1,243      21                61 (38 SI)       35.5 ps       11.0 ps
``result``     84         0                 9 (2 SI)         133.9 ps      15.5 ps
``minimum``    679        36                13 (9 SI)        40.2 ps       13.8 ps
``store``      2,057      0                 130 (82 SI)      81.8 ps       7.7 ps
``control``    45         0                 2                149.9 ps      16.6 ps
``intake``     737        0                 36 (17 SI)       89.4 ps       8.4 ps
outputs        55         0                 0                75.4 ps       48.2 ps
=============  =========  ================  ===============  ============  ===========

At the top, 95 of 16,160 endpoints have less setup than one spare gate: 46 of
``u_merge.head_data`` (least 35.0 ps), 6 of ``u_merge.minimum_q`` and 2 other merge
registers, 28 of ``u_window.gen_entry[*].weighted_q``, 9 of
``u_result_count.count_q`` and 4 of ``u_ref_intake.stage2_high``. Of its 147
endpoints under 19.7 ps of hold, 143 are scan links. Every other unit, the tiles'
and SRAMs' pins and the outputs keep more than one spare gate of setup.

A metal-only change can therefore serve every endpoint of the tile's ``result``,
``store``, ``control`` and ``intake`` stages and its outputs, every endpoint of the
``sad``, ``rate`` and ``minimum`` stages but the 118 listed in the report (28 of
the columns' ``cost`` and 33 of their ``row_sum`` registers, 21 of
``u_rate.rate_x`` and 36 of ``u_minimum.t4_sad``), and every unit of the top but
the 95 endpoints above. A change that adds logic on the path to one of those needs a base-layer
change, since a metal-only change can neither resize a cell nor change its
threshold. A change that takes logic off the path to an endpoint with less hold
than 19.7 ps needs a spare buffer for hold on the same path, within reach.

17.8 Crosstalk
--------------

The sign-off analyses no crosstalk delay and no glitch noise. ``make report-coupling``
times the routed top with the router's own coupling-aware timing, its extraction
keeping the couplings by pairs of nets, and checks that the timer with its crosstalk
terms off times exactly as the plain timer. On release 1.2 (run 12's layout)
coupling took the worst setup at SS from +36.2 to -172.6 ps, with 2,837 endpoints
below zero, and the worst hold at FF from +15.2 to +4.2 ps. The nets that coupling
moves most are the broadcast nets from the feeder copies to the tiles, 40 to 55 um
of M2, M4 and M6 with 50 to 75 % of their capacitance coupled and x1 drivers.

The top's route stage now cures hold that coupling takes at its cause, net by net:
each endpoint under 10 ps of hold at FF under coupling gets a BUFx4 before its pin,
and the change is placed and routed. On the 1.3 top 26 endpoints took one (the
``ref_data`` inputs of ``u_ref_intake.stage1_raw`` and scan links), and coupled hold
at FF is +10.3 ps. Coupled setup at SS is -160.3 ps on the 1.3 top. Fixes at cause
were tried on the routed 1.2 top and measured with the same report: stronger drivers
of the broadcast (SDFHx2 to SDFHx4 copy registers and INVx3 repeaters), a double
spacing rule on the broadcast and result nets, and the broadcast on M5 to M7. None
met the +30 ps target, and spacing and the upper layers made coupled setup worse on
the finished layout. The best combination, stronger drivers with sizing under
coupled timing, reached -125.7 ps for 4.6 % more power. The router has no cure
limited to listed nets, and turning its cures back on for the whole top is what
release 1.2 removed. Coupled setup stays open (section 17.9).

``make report-coupling-spice`` simulates two of the worst victim nets of the routed
1.2 top in ngspice with the kit's transistor models at SS: ``_08856_``, the INVx1
stage of the worst path, and ``_02671_``, a broadcast net from a feeder copy
register. Each neighbour is a line of its own with its extracted coupling and a
driver of its strength. With the couplings grounded the decks come within 6 % of
the timer's plain stage. With every neighbour switching against the victim at the
worst alignment, coupling adds 72 to 100 ps to the stage, 0.6 to 0.7 of the router's
figure and 2.2 to 2.5 times the static figure with the couplings grounded at twice
their value. The router's coupled timing is therefore a bound about 35 to 65 ps a
stage pessimistic, the static figure is optimistic, and coupled setup lies below
zero on either reading. The decks align every neighbour at one time, which the
timing windows allow but do not force, and stand an inverter in for 40 of the 164
neighbour drivers that are gates, flops or macro pins.

17.9 Results
------------

The targets of release 1.3 are listed below against release 1.2 (run 11).

=====================================  ==================  ==================  ==================
Figure                                 Release 1.2         Release 1.3         Target
=====================================  ==================  ==================  ==================
Tile spares                            none                30 clusters, 332    design cases met
                                                           cells
Top spares                             none                63 clusters, 895    design cases met
                                                           cells
Tile utilization, routed               62.74 %             63.16 %             62.00 to 63.48 %
Tile setup SS, hold FF                 +30.5, +8.4 ps      +33.1, +7.7 ps      +20.0, +5.0 ps
Tile power, TT                         16.3 mW             15.9 mW             at most 16.6 mW
Top setup SS, hold FF                  +43.4, +15.1 ps     +34.6, +11.9 ps     +30.0, +8.0 ps
Flat timing, setup SS, hold FF         +20.4, +8.4 ps      +33.0, +7.8 ps      +10.0, +5.0 ps
Top logic power, TT                    17.4 mW             17.4 mW             at most 18.0 mW
Top placed cells, own                  22,909              23,189              at most 24,500
Hold buffers of the top                1,054               737                 at most 1,160
``axil_clk`` less ``clk``, SS, FF      +18.5, +27.2 ps     +29.0, +29.3 ps     0 to +41.6 ps
Engine, each SRAM once                 175.3 mW            172.7 mW            recorded
Workload energy, each SRAM once        1,025.7 nJ          1,010.5 nJ          recorded
Coupled setup SS, hold FF of the top   -172.6, +4.2 ps     -160.3, +10.3 ps    reported
=====================================  ==================  ==================  ==================

Every target is met but the coupled setup, which the sign-off does not judge and
which stays open in ``signoff/pending`` (section 17.8). The 737 hold buffers of the
top hold 711 of the layout's hold repair and the 26 that cure coupled hold. The
tile's hold, +7.7 ps against +8.4 ps in release 1.2, falls on the scan link from
``u_store.cur_row[304]`` to ``cur_row[305]``. Its setup, +33.1 ps, is on
``g_column[4]``'s accumulator into its ``cost[14]`` register. The tile's power at
the workload fell from 16.3 to 15.9 mW. The spares switch nothing and draw 1 uW of
leakage at the top, so the change lies in the rebuilt tile's other cells, which no
report here breaks down against release 1.2.


18 Crosstalk closure (new in 1.4)
=================================

Release 1.4 is a new layout of both levels with release 1.3's function and spares.
Its repairs time with the router's coupling-aware timer, so that sizing and
buffering meet setup and hold with the delay that switching neighbours add. The
sign-off still times no crosstalk, and the coupling check (section 18.4) holds the
result.

18.1 Timer state
----------------

The state is named once in the flow (``coupled_timer`` in the platform settings) and
is the coupling report's: coupling factor 2 (a neighbour switching the other way
counts twice on a late edge, none on an early one), port factor 0, the router's
layout parts, noise cures and fitted terms off, crosstalk terms on. Each stage that
repairs sets it after reading its database and checks, at every corner, that the
same state with the crosstalk terms off times exactly as the plain timer; the stage
stops otherwise. The stage puts the plain timer back before it writes its database,
so that views, parasitics and reports downstream time as the sign-off does.

The tile's placement turns the noise cures off before the aim is set, as the top's
does, and the coupling check reports the setting that each final database holds. At
the top the state is set after the port buffers are placed, since under the aim a
port with a delay and a driver would get none. Stage reports give each figure twice,
coupled and plain.

18.2 Classes and causes
-----------------------

The routed 1.3 levels were timed with the coupling report before any change.

=======  =================  =================  ===================================================
Level    Coupled setup      Coupled hold       Worst class
         at SS              at FF
=======  =================  =================  ===================================================
Tile     -62.3 ps, 774      +2.6 ps, 7         tile fan-out: ``u_store`` row registers and
         endpoints < 0      endpoints < 5      ``row_wgt_copy`` to every column, 35 to 50 um of
                                               M3 and M5, 70 to 80 % of the wire coupled
Top      -160.3 ps, 2,272   +10.3 ps           broadcast from the feeder copies, configuration
         endpoints < 0                         reads, block intake, port inputs
=======  =================  =================  ===================================================

The victims share one cause. Each long net was driven by an SDFHx1 or a BUFx2:
synthesis and layout barred every scan flop from sizing (the scan flops stood in the
don't-use list), the top's port buffers were BUFx2 and kept from repair, and every
repair timed plain wires. An SDFHx1 on 50 um of M2 to M5 takes about 150 ps at SS
plain and 100 to 190 ps more under coupling. The largest changes of the 1.3 tile are
113 to 129 ps, all on ``u_store`` row registers.

The three fixes that release 1.3 tried on the finished 1.2 top (stronger broadcast
drivers, double spacing, the broadcast on M5 to M7) left no databases or run records,
and why spacing and the upper layers made coupled setup worse was not found. Neither
was used again.

18.3 Fixes
----------

* Repairs of both levels, from the tile's placement and the top's clock tree stage
  on, time in the state of section 18.1.
* Layout may size the scan flops (SDFHx1 to SDFHx4). A flop of the next size is one
  site wider, a buffer four.
* The top's port buffers are BUFx4 in RVT (``BUFx4_ASAP7_75t_R``), since repairs leave
  them as placed. SLVT port buffers were tried and dropped, since they took the
  ``axil_clk`` registers 46.5 ps from ``clk``'s, outside the 41.6 ps window.
* The top's setup repair prices 1 % of the period at 10 % of area and closes the ends
  within reach when the worst stays missed. The top's detailed route starts from a
  coupled setup of -70 ps at global route or better.
* Hold repair pads only the ends that miss its margin. Left to itself it also padded
  the ends that met the margin, and in run 16 most of the 1,018 tile and 1,716 top
  hold cells stood at ends with 15 to 95 ps of hold to spare once routed. The tile's
  hold repair may take the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which give
  about twice a buffer's delay for the area, and its setup margin is 0 ps, since the
  coupled timer keeps its own reserve for the wires to come.
* A routed recovery stage (``eco``, between routing and finishing) works on the
  extracted wires of each level, round by round, with the changed nets routed again:

  #. Hold buffers whose ends keep both hold floors (plain and coupled) without them
     are taken out, chosen end by end within the end's slack.
  #. In the tile, whose area has a band, cells with coupled setup slack to spare are
     made smaller.
  #. SLVT cells off the clock tree go back to LVT where both setup floors allow,
     since the swap keeps the footprint and the routes.
  #. At the top, the ends whose hold at FF with the couplings left out is under
     6 ps get a buffer ahead of their pin (section 18.7). Run 17 also padded paths
     from input ports to 20 ps of plain hold, since flat timing then counted the
     ports from the mean of every register, 12.5 ps earlier at FF than the top's
     own. Flat timing now counts each port from the top's own registers of its
     clock, and that floor is gone: on run 18's layout the 20 ends had 8.1 to
     17.6 ps of coupled hold without their buffers.
  #. Ends under a floor get a routed repair in the timer state that they miss.
  #. At the top, tile input pins that arrive under the split's least delay at FF
     get a hold buffer on a branch of their own (section 10.6), the static cure
     runs again on the ends that the floors pushed under it, and the buffers of
     ports whose paths still miss the coupled setup floor are sized up to
     ``BUFx12f``, net by net. ``res_ready`` stands 97 um from its logic, and a
     ``BUFx4`` port buffer left its capture 17 ps short under coupling.

  The floors are the sign-off targets and the coupled targets with 1 to 2 ps for the
  reroutes: 32 and 2 ps of setup and 9 and 6 ps of hold at the top, 22 and 22 ps of
  setup and 6 and 6 ps of hold in the tile (plain, coupled). The tile's coupled
  floor keeps 22 ps because flat timing pushes the tile's own paths 15 to 30 ps
  further than the tile's session does (section 18.6). Port paths get 6 ps more
  than the coupled floor in the port cure, since they read up to 3 ps worse on the
  finished database. Run 16's router figures
  read within 1.4 ps (top) and 3.9 ps (tile) of the sign-off's.
* The top's tile nets follow the split of section 10.6: each broadcast inverter
  stands beside its register, the largest scan flop, and drives the net to its two
  tiles, sized for it and repeated where one inverter does not serve, and those
  nets and drivers are kept out of later repairs. Result nets are repeated with
  each repeater's own delay counted, and left to the repairs. The broadcast
  registers' clock gates hang one level up the tree. While the top is laid out,
  a path delay holds every tile data pin to its share, corrected by the tile
  view's setup or clock-to-output arc.
* The top's clock tree stage repairs without moving cells, since in run 16 such a
  move took one cell 217 um from the spares that its place was given. The top's
  spares also get a site 40 to 64 um from each end of the spine, for the port
  repeaters that routing adds there. The tile's spare cover bins cells to 0.5 um.

Tried and not kept:

* Double width and spacing on the detailed route of the top's scan-in nets: coupled
  setup from -23.1 to -24.6 ps. Most of their coupling is to crossing wires on the
  layers above and below.
* A least input delay of 20 ps at the tile's ``scan_in``, as its data inputs have.
  With 0 ps the tile pads each chain's first flop with up to three BUFx4 (130 ps at
  SS), which the top's scan-in paths, 180 um of spine behind a half-period budget,
  cannot afford under coupling. The change took the top's coupled setup at SS to
  +3.9 ps, but the tile's locked limits hold ``scan_in``'s least input delay in the
  functional mode at 0 ps, and the sign-off's ``sdc`` check failed on it, so it was
  taken back (run 17).
* A repeater beside the tile's scan-in pin: -23.1 to -42.9 ps. The router adds about
  20 ps at a tile's input pin under coupling whatever the wire, so the repeater only
  added its own delay.
* Double spacing on the tile's 1,400 fan-out nets (``u_store`` rows and
  ``row_wgt_copy``) on a detailed route: wire grew 19 % with more layer changes, the
  coupled share rose from 78 to 82 %, and coupled setup fell from +17.8 to -15.1 ps.
  Every bit of those buses launches on the same edge, so spacing leaves the crossing
  and second-track neighbours within the timing window. This is the likely reason
  that spacing made the 1.2 top worse.
* A threshold-voltage order in the top's repairs (sizing and buffering within each
  cell's flavour first): global-route setup fell from -61.2 to -71.7 ps coupled, so
  the order is kept by the recovery stage instead.
* Repairs without cell moves in the top's route stage: -87.5 ps at global route.
* Double width and triple spacing on the top's clock trunk (the clock pins' nets
  and the tree's first two levels), against the couplings that push the tiles'
  paths in flat timing: flat coupled setup inside the tiles fell from -5.6 to
  -34.5 ps on otherwise like layouts.
* The split's least delay held through the repairs by a path delay at each tile
  input pin: 2,482 hold buffers at the top, against 565 without. The delay carries
  no clock pessimism removal and the tile's hold arc varies with slew, so most
  bits were padded for nothing. The routed recovery pads the few pins under the
  least delay instead.
* Holding the planned broadcast's result nets out of the repairs: a result net then
  kept a single repeater on 63 fF, and global route stopped at -79.6 ps.
* A ``row_y`` and ``cur_valid`` share of 310, 335 and 360 ps: the top's coupled
  arrival reached 323.1, 336.6 and 372.4 ps in turn. These bits are both the
  earliest at FF and among the latest at SS, so the least delay's hold buffer
  (50 ps at SS under coupling) lands on the latest pin. The share is 390 ps, and
  the tile keeps 418 ps. At 335 ps the tile's own ``row_y`` and ``cur_valid``
  paths took 401 and 379 ps, with 71.7 and 93.6 ps to spare.
* A coupled setup floor of 16 ps in the tile: the tile's coupled setup rose to
  +20.2 ps, but flat timing pushed its paths 20.5 ps further (-0.3 ps), so the
  floor is 22 ps.

18.4 Coupling check
-------------------

``make check-coupling-sad_tile`` and ``make check-coupling-callao_ime`` run the
coupling report on each level's final database, one session for each mode and
corner. Both sign-off modes are timed, ``func`` and ``shift``, each from the level's
own constraints as committed, so the setup of the scan links, false in ``func``, is
judged in ``shift`` alone. In each mode the check fails when coupled setup at SS is
under 0.0 ps or coupled hold at FF is under +5.0 ps, when the database holds the
noise cures on, or on anything that the report fails on. Both checks are in
``make checks``, and the tile's runs in CI. The sign-off's fault
``coupling_slowest_flavour`` swaps every cell of the final database to RVT, and the
check fails on it.

At the top the check also judges hold at FF on the static bound (couplings left
out), which section 18.7 found to hold on input port nets, and judges every tile pin
against the tile's port budgets in the same mode. The budgets are not copied into
the check: a short session reads the routed tile with its constraints of the mode as
sign-off reads them, measures the mean clock arrival of the tile's registers, and
takes every port's latest and least delay from the constraints as the timer writes
them back. A port without a budget, a delay against another clock, or an exception
that the reader does not take fails the check. Latest input arrivals at SS and the
time from each tile output to its capture are judged under coupling, earliest input
arrivals at FF in plain timing. A table gives the failing ends and pins by unit and
net class. ``make check-coupling-pins-fault`` shows the check failing on a tile
clock taken 500 ps late and on a budget table without one data port.

``make check-flat`` and ``make check-flat-coupled`` time the top and its eight tile
copies flat in both modes at SS and FF. Each port counts from the mean clock arrival
at the top's own registers of its clock, as the top's SDC and sign-off count it:
the ``clk`` ports from the top's ``clk`` registers, the AXI4-Lite ports,
``axil_rst_n`` and the ports of chain 107 from its ``axil_clk`` registers. On run
18's layout that mean is 19.6 ps later at SS and 8.6 ps later at FF than the mean of
every register, which the checks used before. The coupled check reads each level's
coupled parasitics by instance, times the plain, control and coupled states, and
fails under 0.0 ps of setup or +5.0 ps of hold, on a copy without couplings, and on
any net without parasitics. A planted fault of ``make check-flat-fault`` counts the
AXI4-Lite budgets from the port edge and must fail for want of a reference.

18.5 Results
------------

The figures of release 1.4 (run 24, equal to run 23) are listed below against
release 1.3 (run 14) and run 20. Coupled figures come from the coupling check in
``func``, hold cells from the final netlists.

================================  =================  =================  =================  ===================
Figure                            Release 1.3        Run 20             Release 1.4        Target
================================  =================  =================  =================  ===================
Coupled setup SS, tile            -62.3 ps           +12.5 ps           +7.5 ps            at least 0.0 ps
Coupled hold FF, tile             +2.6 ps            +6.4 ps            +6.1 ps            at least +5.0 ps
Coupled setup SS, top             -160.3 ps          +14.3 ps           +8.8 ps            at least 0.0 ps
Coupled hold FF, top              +10.3 ps           +6.5 ps            +6.1 ps            at least +5.0 ps
Static hold FF, top               -9.3 ps            +6.1 ps            +6.3 ps            at least +5.0 ps
Coupled setup SS, shift, tile,    not run            +604.9, +1,094.1   +878.4, +1,997.9   at least 0.0 ps
top                                                  ps                 ps
Tile setup SS, hold FF            +33.1, +7.7 ps     +49.9, +8.1 ps     +38.4, +7.0 ps     +20.0, +5.0 ps
Top setup SS, hold FF             +34.6, +11.9 ps    +89.7, +9.1 ps     +85.0, +9.1 ps     +30.0, +8.0 ps
Flat setup SS, hold FF            +33.0, +7.8 ps     +63.2, +8.1 ps     +57.8, +7.0 ps     +10.0, +5.0 ps
Coupled flat setup SS, hold FF    not run            +10.0, +6.4 ps     -2.2, +6.1 ps      0.0, +5.0 ps
Tile pins within the split        not judged         met                met, plain and     section 10.6
                                                                        coupled, both
                                                                        modes
Tile utilization, routed          63.16 %            63.34 %            63.41 %            62.00 to 63.48 %
Tile power, TT                    15.9 mW            16.5 mW            16.4 mW            at most 17.0 mW
Top logic power, TT               17.4 mW            19.1 mW            19.3 mW            at most 19.4 mW
Top placed cells, own             23,189             22,666             23,702             at most 27,000
Hold cells, top                   737                839                1,001              at most 1,160
SLVT share, tile / top            10.0 / 7.6 %       12.5 / 10.1 %      13.3 / 9.3 %       at most 25 %
axil_clk less clk, SS, FF         +29.0, +29.3 ps    -4.4, +10.4 ps     +22.7, +17.7 ps    0 to +41.6 ps
Spares, top                       met                93 cells short     met, 70 clusters   design cases met
Spares with one spare used,       met                7 gates of 8       met                design cases met
tile
================================  =================  =================  =================  ===================

Release 1.4 meets every target but coupled flat setup, which reads -2.2 ps on the
tiles' column paths (sections 18.6 and 18.10).

The tile's area by class (count and um2, final netlists) shows where the recovery
took the growth of run 16 back: hold cells 718 (59.9 um2) in release 1.3, 1,018
(86.4 um2) in run 16 and 543 (38.2) in run 18; setup cells 1,554 (116.5), 1,897
(144.2) and 1,843 (121.8); clock tree 581 (103.3), 614 (118.7) and 561 (105.7). At the top the
SLVT cells of run 16 were logic (3,491), setup buffers (2,421) and flops (472),
nearly all taken at the clock tree stage's coupled repair; the recovery returned
4,437 of them to LVT. Run 18's top hold cells end at ``u_block_intake``, ``u_ref_intake``
and ``u_config`` for the most part, the port and crossing paths.

18.6 Open
---------

Release 1.4's layout meets the crosstalk and split targets of section 18 and
misses coupled flat setup (section 18.5). The following stay open or unchecked:

* Coupled flat timing passes, but the couplings of the top's clock nets push the
  data stages behind a tile register 5 to 30 ps further in flat timing than in the
  tile's own session, whose clock starts at an ideal port (over the trial layouts
  of this release). The push was traced to the top's clock trunk (the root nets
  alone took 12.7 ps from the tiles' worst path on run 18's layout), and it is
  charged to the data stages, so clock pessimism removal does not take it back.
  Wider rules on the trunk made it worse (section 18.3). The tile's coupled setup
  floor was raised to 22 ps for it, which its routed repairs do not always reach
  (9.3 ps on run 20's tile). Flat timing passed on run 20 with +10.0 ps and misses
  on release 1.4's layout (next items).
* The split's shares are layout figures. Between the layouts tried for this
  release the top's latest ``row_y`` arrival under coupling moved from 271 to
  373 ps and the tile's clock insertion from 202 to 163 ps at SS, so each new
  layout of either level must be judged again by the top's coupling check.
* The ``axil_clk`` balance (section 18.9), the top's spare reach and the tile's
  cover with a spare used (section 18.10), and the stalled simulator decks
  (section 18.7), which run 20 left open, are closed on the final layout (runs 21
  and 23).
* Flat coupled setup misses its target at -2.2 ps in the tiles' column paths
  (section 18.10). The tile with its spare reserves keeps 2.3 ps of coupled setup in
  the flow (9.3 ps in run 20) and +7.5 ps in its coupling check, against the 10 to
  12 ps that the top's clock nets push those paths in flat timing. The three cures
  tried are listed in section 18.10; the one that met the target moved the top's
  broadcast launch by 12 ps at FF.
* The broadcast registers' launch against the tiles' mean at FF is not held by the
  top's clock tree stage, and moved by 12 ps between the top's layouts of runs 21
  and 22, which changes the least-delay buffers at the tile pins from 18 to 1,396.
  The least-delay cure does not pad the tiles' ``scan_in`` pins.
* The top's setup simulation supports neither timer figure on the final layout. On
  the output port net ``res_data[6]`` the simulated push exceeds the router's by
  13.8 ps, and on the input port net ``blk_data[47]`` the neighbours pull the
  settled victim back across half the supply, a glitch that the deck generator
  counts as stage delay (section 18.7). The top's setup under coupling therefore
  rests on the router's figure, +8.8 ps, which the simulation does not bound.
* The top plans its cover for one spare flop used, but only a used gate is
  exercised by a planted test at either level.
* The routed balance trim moves the chain's length by at most ``balance_reach``
  buffers and stops if neither corner can then be brought 5 ps inside the window.
* Glitch noise, which no tool here reports. The simulation of section 18.7 saw a
  glitch on a port net that no timer models.
* Coupling between the top's wires and a tile's wires below them, which neither
  level's extraction holds.

18.7 Circuit simulation
-----------------------

``make report-coupling-spice`` simulates two victims of each level and edge with
the kit's models: hold at FF with the neighbours switching the same way as the
victim, setup at SS with them switching the other way. The push is the stage delay
less its plain figure (the quiet deck's for the simulation). Static is plain timing
with every coupling grounded at twice its value (setup) or left out (hold). Each
level also reports its static hold at FF in ``func`` and ``shift``. The deck check
compares the deck with every coupling grounded at 1x against the timer's plain
stage without the constraints' derates, and allows 20 %. The top's quiet decks of
run 16 read 28 to 40 % slower than the timer for three faults of the deck: the
timer's stage carried the early derate of 0.95, an input port's stage counts only
the driving cell's delay less its unloaded delay, and the ladder network summed
every resistor of a branched net. With these mended every deck of run 18's layout
read +1.6 to +8.9 % against the timer.

On run 20's layout two decks stopped the simulator at its initial time point, with
trapezoidal integration as well: the tile's functional hold victim ``_00098_``,
driven by an SDFHx1 register, and the top's setup victim ``net45053``. Both decks
held the supply at its full level from t = 0, so the simulator had to find the DC
operating point of the victim's driver and about a hundred neighbour drivers from an
all-zero guess. The kit's transistor model limits no Newton step, and a lone
two-stage buffer already reaches NaN at its inner node, so 319 of the run's 325
decks relied on gmin stepping. In the tile's deck the stepping could not pass below
7 pS at the register's held slave latch, and in the top's deck it settled on a false
point, with the victim's wire at -5e21 V. Which deck failed depended on cells with no
DC path to the victim, so no element of the network was at fault. The tile's deck,
reduced to the register, its wire and one neighbour, stalled as before and ran once
the supply rose from 0 V. The deck generator now starts every source at 0 V and
raises it to its level over the first 20 ps, so that the operating point at t = 0 is
the unpowered deck and every node settles long before the first clock edge at
391 ps. A held register victim also takes its first capture, so its state no longer
rests on the DC solution, and an edge inside the power-up fails the run (a planted
fault of ``make report-coupling-spice-fault``). The simulator's tolerances are
unchanged. On run 20's layout no deck then needed gmin stepping, the three cases that
had run before moved by at most 0.2 ps, and all five cases gave figures. Each setup
verdict now gives the router's and the static figure of the level's worst setup and
names the one that bounds it.

On the final layout (runs 21 and 23) the tile's chain head in ``shift`` (``port_net3237``,
162 neighbours) then stopped the simulator mid-transient on a time step too small,
with trapezoidal integration as well, and four of its sweep decks needed the retry.
Every stall came at a neighbour's source corner and named the victim's driver node.
Source corners lie on a 0.1 ps grid, so with many neighbours they fall 0.1 ps apart,
and the simulator's doubling steps arrive a fraction of a femtosecond short of the
next one, where the KLU solution at the driver node did not converge and the step
was cut to its minimum. The stall followed the neighbours' corners and not the
victim's edge: with every corner shifted by up to 6 ps it moved with them in 29 of
30 decks. A deck reduced to the victim and five switching neighbours stalled at
802.3 ps and ran once any one of the five corners was removed. Raising the kit's
small resistors to 1 ohm or a schematic victim driver did not cure it, and the
simulator's sparse solver took the same steps and passed the short one. The deck
generator now names the sparse solver in every deck, with the tolerances unchanged.
Decks that ran under both solvers give the same delays to the seven digits printed,
and the sparse solver takes about 1.5 times as long on the tile's decks.

On the final layout all five cases give figures, every deck check passes (-17 to
+10 %), and none of the 480 decks needed the trapezoidal retry
(``make report-coupling-spice`` on the trial build equal to run 23's). The verdicts
by level are listed below, in ps.

==============  ========  ========  ========  ==========  ========  ==========
Level, edge     Plain     Router    Static    Bound       Figure    Margin
==============  ========  ========  ========  ==========  ========  ==========
Tile, setup     +36.3     +7.5      +30.7     router      +7.5
Tile, hold      +7.3      +6.1      +6.7      router      +6.1      +1.1
(both modes)
Top, setup      +89.8     +8.8      +22.7     neither     +8.8
Top, hold       +9.4      +6.1      +6.3      static      +6.3      +1.3
==============  ========  ========  ========  ==========  ========  ==========

In the tile the router's push bounds the simulated one on both edges, and the
chain head in ``shift`` stays within the router's push (2.1 ps inside it). At the
top the simulated hold push on the input port net ``blk_data[47]`` exceeds the
router's by 28.0 ps, so the top's hold closes to its static figure, +6.3 ps, above
the +5.0 ps target. The top's setup is bounded by neither figure. On
``res_data[6]`` (100.6 um of M7, BUFx4) the simulated push is 95.6 ps against the
router's 81.8 ps, which would take the router's +8.8 ps to about -5 ps if that end
were the worst, and on ``blk_data[47]`` (97.3 um of M5, BUFx2, 92 % coupled) it is
171.1 ps, whose waveform, as on ``blk_data[28]`` of run 16, is the settled victim
pulled back across half the supply, which the deck counts as stage delay.

On run 20's layout, before these fixes, the two hold victims of the top ran: on the input port net
``blk_data[32]`` the simulation took 35.0 ps off the early edge where the router
took none, so the top's hold closes to its static figure, +6.1 ps in both modes.
The tile's setup case ran, with the router's push bounding the simulated one, and
so did the tile's chain head in ``shift`` (``port_net3237``, behind ``scan_in``),
whose simulated hold push stays within the router's plus 5 ps (at most 2.6 ps
beyond it). The tile's functional hold case and the top's setup case gave no
figures, since one deck of each stopped the simulator on a time step too small,
with trapezoidal integration as well, so the report fails. The tile's static hold
is +8.7 ps in both modes, above the +5.0 ps target, so the tile meets its hold
target on either bound. The figures below are from run 16's layouts.

===========  ====================  ================  ==========  ==========  ==========
Level, edge  Victim                Wire              Static      Router      Simulated
===========  ====================  ================  ==========  ==========  ==========
Tile, setup  ``_04829_``           4.6 um, M2/M3     +0.0 ps     +16.0 ps    +6.4 ps
Tile, setup  ``port_net3238``      29.6 um, M6       +5.4 ps     +13.5 ps    +10.2 ps
Tile, hold   ``net2720``           74.2 um, M4-M6    -4.9 ps     -12.0 ps    -9.4 ps
Tile, hold   ``_05141_``           32.8 um, M5       -0.9 ps     -3.0 ps     -2.3 ps
Top, setup   ``net46555``          76.3 um, M2-M6    +16.2 ps    +66.0 ps    +22.5 ps
Top, setup   ``blk_data[28]``      97.5 um, M5       +84.5 ps    +42.1 ps    glitch
Top, hold    ``_05167_``           16.6 um, M2/M3    -0.9 ps     -1.9 ps     -1.8 ps
Top, hold    ``s_axil_wdata[1]``   102.5 um, M5/M7   -33.1 ps    0.0 ps      -38.8 ps
===========  ====================  ================  ==========  ==========  ==========

In the tile the router's push bounds the simulated one on both edges, so the tile's
hold closes to the router's figure. At the top the router leaves the early edge of
an input port net unmoved, where the simulation took 38.8 ps off it, within 2.2 ps of
its own deck with the couplings left out. The top's hold therefore closes to the
static figure as well (section 18.3), which was -6.2 ps in run 16. On
``blk_data[28]`` the neighbours switch 400 to 480 ps after the victim has settled and
pull the BUFx2-driven net back across half the supply, which is a glitch and no stage
delay. Those quiet decks of the top's hold victims read 28 to 40 % slower than the
timer, for the deck faults named above.

18.8 Unchecked
--------------

* The simulation covers two victims of each level and edge, with every neighbour
  aligned at one offset and no timing windows.
* The spare clock costs of section 17.6 rest on a placement estimate of the new
  wire.

18.9 Clock balance
------------------

The ``axil_clk`` registers' mean arrival must lie 0 to +41.6 ps after the ``clk``
registers' at SS and at FF (section 10.1). Run 18 read +33.2 and +33.4 ps and run
20 read -4.4 and +10.4 ps. Two causes were found on run 20's layout.

The first is the parting of the corners. The offset at a corner is the
``axil_clk`` path (the balance chain at its root and its small tree) less the
``clk`` tree, so the corners track only while the two paths grow alike from FF to
SS. The ``clk`` tree is LVT buffers and long wire. With the broadcast clock gates
one level up the tree, its registers' mean arrival fell from 434.3 and 250.1 ps
(SS, FF, run 18) to 392.5 and 224.9 ps (run 20), and its growth from FF to SS from
184.2 to 167.6 ps. The chain was 16 SLVT ``BUFx4`` in run 18 and 13 in run 20, and
each SLVT buffer adds about 20 ps at SS and 13 ps at FF, so the chain's growth fell
from 183.9 to 152.9 ps. Run 18's match to 0.3 ps was chance, and run 20's chain fell
14.7 ps short at SS. A slower flavour on the same footprint adds about four times
as much at SS as at FF (4.1 and 1.0 ps for LVT over SLVT, 12.3 and 3.5 ps for RVT),
and a buffer more about one and a half times, so length and flavours together can
set both corners.

The second is the figure that each stage judged. On run 20's layout the tree stage's
placement estimate read +17.5 and +20.3 ps, the router's extraction on the routed
top +10.9 and +17.5 ps (with one corner loaded or both alike), and the sign-off's
parasitics -4.3 and +10.4 ps. The router's extraction of the same DEF read the
``clk`` registers 13.5 ps earlier at SS and 6.8 ps earlier at FF than the open
extractor that the sign-off runs, with the same rules and cut resistances, in
memory and through a SPEF alike, while the ``axil_clk`` registers agreed within
1.7 ps. The own check read -8.3 ps at SS, since it took each register's late
arrival where the sign-off takes the midpoint of early and late.

The fix, in ``flow/callao_ime/balance.tcl``:

* The tree stage builds the SLVT chain as before and keeps the offsets timed at
  each length. It then takes the length nearest the aim of +20.8 ps at both corners
  with the best mix of flavours, and sets the flavours one swap at a time, each swap
  timed, while the best one brings the farther corner nearer the aim. Only buffers
  inside the chain are swapped, since a swap's step depends on the buffer's load.
* The ECO stage writes the routed top as DEF, has the open extractor extract it with
  the database's cut resistances (``flow/callao_ime/balance_spef.tcl``), and times
  both corners on that SPEF. Where another length is nearer the aim by the chain's
  stage delay, the buffers are added or taken out and routed as edits, and the
  top is extracted again. The flavours are then trimmed by timed swaps, and the
  stage stops if either corner is within 5 ps of an edge of the window. The router
  extracts again for the ECO's own repairs, which follow the trim.
* The route stage only reports the balance on the router's extraction.
* ``make check-clock-balance`` counts each register at the midpoint of its early and
  late arrival, on the sign-off's parasitics, one corner a session. On run 20 it then
  read -3.9 ps at SS against the sign-off's -4.4 ps. The remaining 0.5 ps are the
  registers that the sign-off counts and the check leaves out.

Each stage judges the figures listed below.

========================  ==========================================  ======================
Stage or check            Parasitics                                  Judged
========================  ==========================================  ======================
Clock tree                placement estimate                          window 0 to +41.6 ps
Route                     router's extraction                         reported only
ECO                       open extractor, as the sign-off             5 ps inside the window
``check-clock-balance``   the sign-off's SPEF, one corner a session   window 0 to +41.6 ps
Sign-off goals            its own extraction                          window 0 to +41.6 ps
========================  ==========================================  ======================

On the final layout (runs 21 and 23) the tree stage built 15 buffers (+14.5 and +19.6 ps) and
trimmed them to 13 SLVT and 2 LVT (+21.8 and +21.3 ps by its estimate). The routed
top read +29.7 and +25.6 ps by the router's extraction and +38.7 and +29.7 ps by the
open extractor, so the ECO took one buffer out (+18.9 and +16.9 ps) and swapped one
more to LVT: 11 SLVT and 3 LVT, +22.6 ps at SS and +17.7 ps at FF.

18.10 Spare cover with room
---------------------------

The spare check of run 20's top failed on the design itself: 93 of 19,622 cells
lacked 16 gates and 4 flops within 30 um. All 93 were placed or moved after the
spares stage chose its sites, as listed below.

=================================================  =====  ==========================================
Cells                                              Count  Stage of origin
=================================================  =====  ==========================================
``tile_hold`` buffers, spine's south edge          58     ECO, the least delay of the tile pins
(y 97.3 um), x 18 to 38 um
``tile_hold`` buffers, spine's north edge          30     ECO, the least delay of the tile pins
(y 172.7 um), x 21 to 36 um
Repair buffers at the spine's east end, x 376 um   4      placement's repair, moved 24 to 117 um
                                                          east by the later repairs
Repair buffer at x 89.7 um, y 97.3 um              1      clock tree stage's repair
=================================================  =====  ==========================================

The cover was met by the cells of one moment, and the least-delay buffers stand in
rows at the tile pins where no logic stood before. The top's spares stage now
counts every placeable point of the spine's rows, at the 2 um step of the sites, as
a cell of no region (``spare_places``), beside the logic cells, so that the cover
also serves every place that a later stage can put a cell. The stage reports the
least count of gates and flops within reach at the logic cells and at the placeable
points.

The tile's cover met its design cases exactly: a cluster holds 8 gates and a flop,
and most cells see one cluster within 15 um, so with ``spare_control_00_aoi22``
connected ``row_raw_copy[79]`` kept 7 gates. The spares stage now plans for one
spare used: once the sites are chosen, the planner marks the fewest clusters whose
reserve gives every cell one gate and one flop more than each case within its reach
(``spare_reserve_roles``). A tile reserve is an INVx1 and an SDFHx1 on tie 0, since
tie 1 of the control cluster drives its two clock gates too, and a top reserve is an
SDFHx1 on tie 0, since two top clusters already give four gates over the case. The
top also plans for one flop used, which no test there exercises.

The final layout's cover (runs 21 and 23) is listed below against runs 18 and 20. Power is the spares'
leakage at TT. The spares switch nothing.

==========  ===================================  ==========================  ==========  ===========
Level       Clusters                             Cells                       Area        Leakage
==========  ===================================  ==========================  ==========  ===========
Tile        33, 32, 32 with 29 reserves          365, 354, 412               44.31,      0.34, -,
                                                                             42.98,      0.42 uW
                                                                             54.82 um2
Top         63, 56, 70 with 34 reserves          894, 797, 1,027             123.48,     1.04, -,
                                                                             110.37,     1.25 uW
                                                                             149.50 um2
==========  ===================================  ==========================  ==========  ===========

On the final layout each tile cell has at least 9 gates and 2 flops within 15 um and
18 gates and 4 flops within 30 um, and each top cell and placeable point 20 gates and
5 flops within 30 um, so each case holds with any one spare used.

The tile's reserves take 11.8 um2, and its band left 11.4 um2 over run 20's tile.
With them the first layout stood at 63.64 %, since the routed recovery gave no area
back: the router's area recovery gave nothing at margins of 2 to 25 ps of coupled setup,
above the worst coupled slack of 2 ps, in coupled or plain timing, and 29 um2 at the
coupled target of 0 ps. The recovery now keeps that target, and the floors' repair
after it mends the worst ends again, so the tile's coupled setup in the flow fell
from 9.3 ps (run 20) to 2.3 ps and its utilization stands at 63.41 %. The tile's
global route gate moved from -10 to -15 ps, since the reserves' placement left
-10.8 ps after the global route's repair, which the routed repairs mend.

The tile with its reserves lost about 5 ps of coupled setup against run 20's, with
or without the recovery, and on the final layout flat coupled setup reads -2.2 ps
on the column paths of ``u_tile1`` and ``u_tile2`` (``acc_sum`` to ``cost[31]``),
which the tile's own coupled timing puts at +7.5 ps or more (runs 21 and 23).
Three cures were tried and none is kept:

* A larger area price for the floors' repair in the tile's ECO (3, 10 and 30 in
  place of 1.2): coupled setup stayed at 2.3 ps, or fell to 1.3 ps with 8 um2 more.
* The cells on the paths of ends under 15, 25 or 40 ps held out of the area
  recovery: the recovery then gave no area back, or the coupled setup ended at
  2.0 ps.
* The cells on the paths of the tile's ends under 15 ps of coupled setup swapped to
  SLVT in the routed recovery (269 cells, 13.3 to 14.3 %): flat coupled setup rose
  to +0.9 ps (run 22), but the tile's new views moved the top's clock tree, which
  put the broadcast registers 16.6 ps ahead of the tiles' mean at FF (4.3 ps in
  run 21), so the top padded 1,396 tile pins under the least delay, its logic power
  read 19.461 mW against 19.4 mW, and 12 tile ``scan_in`` pins arrived under their
  least delay of 0 ps. It was taken back.


19 Release 1.5 (new in 1.5)
===========================

Release 1.5 keeps release 1.4's tile and lays out the top again from RTL in which
every STATUS field describes one cycle of the core domain. Ports, pins, outline,
tile and SRAM places, grid and bump feed points are release 1.4's, which the
sign-off's ``frozen`` check holds against release 1.1's start.

19.1 STATUS
-----------

STATUS is formed from core registers without a register of its own, and the read
data register on ``axil_clk`` takes it at the edge at which the read address is
transferred. Each field therefore shows the state of the cycle that ends at that
edge. Bits 15:0 are the window writer's column states, and bits 19:16 and 20 the
reference intake's fill column and that column's state. Bit 21 is the start check's
AND of the same cycle, for the buffer of the next block, with the running block's
RELEASE columns counted as EMPTY. Bit 22 is the sequencer's running flag or the
release stage behind it. The flag falls at the edge at which the last row's address
enters the banks' port registers, and the release stage holds the bit through the
edge at which the banks take that read and the release reaches the column states.

The start check keeps its register, so a block starts exactly as in release 1.4,
and only the read data register takes the check's AND directly. That path runs
from ``clk`` to ``axil_clk`` with the 833 ps of a ``clk`` cycle and kept +110.8 ps
at SS in run 26 (``make check-clock-balance``).

The bench's ``row_change`` run carries the STATUS edge test (section 12.2). On
release 1.4's sequencer it fails with the lines below, and it passed in runs 25 to
27::

    BENCH FAIL status_edges, release: STATUS read at L+0 is 0010ffff, expected 0050ffff
    BENCH FAIL status_edges, fill: STATUS read at A+4 is 0030ffff, expected 0010ffff

19.2 Layout of the top
----------------------

The new netlist gave a placement whose feeder register groups stood far from their
tiles, and the stages were changed for it as listed below.

* Placement moves a feeder register group (one register of one copy) that drives
  its tiles' inverters directly and whose mean lies outside its tiles' column into
  the column's middle half. In run 26 it moved 9 groups and 208 registers, among
  them ``current_q`` of copies 1 and 3 and ``bits_x_q``, ``lambda_q`` and
  ``mvd_y0_q`` of copy 0. The repairs that follow draw a group back part of the
  way: copy 1's ``current_q`` moved by 86.1 um and ends at x 204 um, 13 um east of
  its column. Copy 0's ``current_q`` is driven through buffers of the placement and
  stays at x 263 um, since moving it with its buffers lengthened the ``row_data``
  net that all four copies share.
* The route stage opens a planned broadcast net that misses its tile pin's budget
  on the global routes to the repair, and stops below -80 ps of coupled setup.
* The ECO stage repeats the coupled floor's repair after the port setup cure, and
  then swaps each SLVT scan flop with setup to spare to LVT, which at the same
  activity burns about 0.86 times the power. The floors' repairs and the static
  hold cure follow. Flop sizes stay, since the broadcast registers take the
  strongest scan flop on purpose (section 18.3).

The figures of release 1.4 (run 24) and release 1.5 (run 27, equal to run 26's)
are listed below.

=======================================  ===================  ===================
Figure                                   Release 1.4          Release 1.5
=======================================  ===================  ===================
Top setup SS / hold FF, sign-off         +85.0 / +9.1 ps      +80.9 / +9.4 ps
Top coupled setup SS / hold FF, func     +8.8 / +6.1 ps       +6.2 / +6.3 ps
Flat setup SS / hold FF                  +57.8 / +7.0 ps      +57.8 / +7.0 ps
Flat coupled setup SS, func              -2.2 ps              -1.9 ps
``axil_clk`` less ``clk``, SS / FF       +22.7 / +17.7 ps     +21.2 / +18.0 ps
Top logic power, TT                      19.32 mW             19.20 mW
Top placed cells / hold cells            23,702 / 1,001       24,060 / 952
Top SLVT share                           9.3 %                6.9 %
Top spares, clusters / cells / area      70 / 1,027 /         72 / 1,056 /
                                         149.5 um2            153.8 um2
Tile inputs, latest (share 440 / 390)    397.0 / 351.3 ps     408.0 / 336.6 ps
Tile results, latest (share 440 / 500)   354.4 / 393.6 ps     395.7 / 408.2 ps
Tile data inputs, least at FF, plain     31.6 ps              29.7 ps
Engine power, workload energy            178.7 mW, 1,045.5    178.5 mW, 1,044.6
                                         nJ                   nJ
=======================================  ===================  ===================

The tile pins' figures are those of ``make check-coupling-callao_ime`` at SS in
``func``, the latest under coupling, and replace for release 1.5 the top's figures
of section 10.6, which are release 1.4's. The circuit simulation of the final
layouts (``make report-coupling-spice``, on a build of run 26's layout) gave every
case its figures, as in release 1.4: the tile's as before, top hold closed to the
static +7.3 ps, and top setup supported by neither timer figure (router +6.2 ps,
static +17.9 ps).

The tiles' ``scan_in`` pins keep their least delay of 0 ps by 3.2 ps in plain and
0.1 ps in coupled timing at FF, since the least-delay cure does not pad them
(section 18.6).
