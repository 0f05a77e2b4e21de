=========================
CALLAO-IME Design Review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each finding below is
a fault shown by a failing case, with its severity as judged after the case was
checked. The plan was fixed as listed, and the specification describes the design as
built. Where the built fix differs from the plan's, the table gives the built one. A
later change to the architecture is reviewed the same way.

The findings are listed below, with the test or run that covers each. Testbench runs
are named by their plus arguments as ``design.json`` lists them, cases by their folder
under ``tests/cases/``, the project's own checks by their make target, and runs by
their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Last block of a row at ORG_COL 5 with RELEASE 9, next row's first block at
       ORG_COL 14. The start was decided in the last read cycle, when columns 5 and 6
       still showed FILLED with the old row, so dx 57 to 63 were scored on old rows
       or on rows rewritten under the search.
     - Serious
     - The release takes effect at the edge of the last read, and the next block's
       start check uses the states after it.
     - ``tests/cases/row_change`` in ``+test=row_change``, with the reference stream
       at half rate and below, and in ``+test=stalls +seed=2``
   * - R2
     - Rate terms replaced while the last passes of a strip still need them: tiles 5
       to 7 would score dy 29 to 31 with the next strip's column terms, or the next
       block's lambda and predicted vector.
     - Serious
     - Each pass latches its rate terms at its first row and carries them to T3, so
       no pass takes another pass's terms. This replaces the plan's double-buffered
       terms selected by a strip and block tag.
     - ``tests/cases/rate_terms`` in ``+test=short_resets`` and ``+test=stalls
       +seed=2``, and ``tests/cases/sweep`` and ``sweep_swapped``, whose bests fall
       on every tile
   * - R3
     - Weighting parameters sampled after the samples were weighted: while the fill
       waits for an EMPTY column, the first rows of the next column are weighted
       with the old parameters and the rest after an AXI4-Lite write with the new.
     - Serious
     - w, o and d latched at the transfer of row 0 of a column and carried with it.
     - ``tests/cases/weight_change`` in ``+test=weight_change``, which fails unless a
       WEIGHT write meets a waiting fill, and in ``+test=stalls +seed=2``
   * - R4
     - About 5,500 flops a tile would need about 690 flops a chain with 8 chains,
       above the 500 limit.
     - Serious
     - 12 chains a tile and 12 of the top's own (11 on ``clk``, 1 on
       ``axil_clk``), 108 chains in all, as revised once from the first synthesis.
     - ``make check-sad_tile`` and ``make check-callao_ime`` (chain limits), and
       ``make check-scan-sad_tile`` and ``make check-scan-callao_ime`` (shift
       through every chain)
   * - R5
     - The tile area estimate was below a lower bound of about 3,350 um2 before
       buffers, tree and hold cells, which would put a 71 x 77 um tile near 75 %
       utilization.
     - Serious
     - Tile sized from the area of its first synthesis after scan, repair and the
       tree: (4,198.3 + 409.3) x 1.07 / 0.62 = 7,952 um2 of core, a die of
       89.424 x 92.880 um (specification, section 10.1).
     - Run 01 (synthesized area), ``make check-utilization`` (routed tile held to
       62.0 to 63.48 %, 62.74 % in run 07) and ``make check-sad_tile`` (placed
       utilization)
   * - R6
     - A 54 um spine has about 985 east-west tracks on M2, M4 and M6 for about 826
       nets at the first SRAM pair, 84 % before power and cell wiring.
     - Serious
     - Spine height derived at every floorplan from the nets crossing each cut, at
       half of the free tracks. Run 03 gave 77.76 um, and run 07 79.92 um and a
       top of 391.824 x 270.000 um.
     - The crossing table of the top's floorplan report (runs 03 and 07), and the
       sign-off's routing check of the top (run 07)
   * - R7
     - Clock gating by pass activity would freeze tile 0's last pass of a strip in
       T4 to T6 until the next strip, where it collides with tiles 5 to 7, and a valid
       bit behind a gate would never clear under synchronous reset.
     - Minor
     - Valid bits on ungated flops, and each stage's gate enabled by the valid bit
       entering it.
     - ``make check-latency``, which ties every ``best_valid`` of every tile to a pass
       that ended 7 cycles before, ``make check-xreset`` (four-state simulation after
       reset), and bit-for-bit results in every run
   * - R8
     - Three block contexts are live with two block buffers: block n's result is
       formatted inside block n+1, when block n+2's command may have overwritten
       block n's buffer.
     - Minor
     - The merge copies the fields that it needs when a block starts.
     - ``tests/cases/workload`` in ``+test=workload``, with the block stream always
       ready
   * - R9
     - The block store margin was given as 15 cycles instead of 8 (tile 7), and the
       fill's cycle lost at each change of fill column was missing.
     - Minor
     - Both figures corrected.
     - Back-to-back blocks and the throughput figure of ``+test=workload``
   * - R10
     - Column states kept with the configuration registers: a configuration reset
       alone would mark searched columns EMPTY under a running block, and a core
       reset alone would leave them FILLED with the fill back at column 0.
     - Minor
     - Column states and STATUS in the core domain, reset by ``rst_n`` and only read
       over AXI4-Lite.
     - ``+test=resets``, each reset alone in mid-traffic
   * - R11
     - A registered ready is still high at the edge at which the synchronized reset
       reaches the intake, so a beat, a block or an AXI4-Lite write is accepted and
       lost.
     - Minor
     - Each ready gated by the synchronized reset of the logic behind it, ports stop
       first and resume last, at the edges given in the interface document.
     - ``+test=resets`` and ``+test=reset_phase``, with resets in each phase of a
       transfer, an access in the first cycle after each reset, and pulses of 1 to 4
       cycles judged at every port edge. The sign-off's faults check plants the
       stream ports' reset register one flop late (``tests/faults/late_port_reset.patch``)
       and the bench fails on it (run 07). Its reach is stated in the specification,
       section 12.4.
   * - R12
     - ``axil_clk`` stays ``clk`` divided by 2 in shift mode, so a 500-flop chain on
       it would take twice as long to load as a core chain.
     - Minor
     - Chains on ``axil_clk`` hold at most 250 flops. The one chain has 70.
     - ``make check-callao_ime`` (chain limits by clock)
   * - R13
     - Paths between ``clk`` and ``axil_clk`` had no allowance for skew between the
       two clock pins.
     - Serious
     - 65 ps setup and 48 ps hold uncertainty between the two clocks in both modes,
       40 ps more than each clock's own, and a pin skew limit of 40 ps in the
       integration notes, with the two clock pins side by side.
     - The uncertainties between the clocks in ``constraints/callao_ime_func.sdc``
       and ``callao_ime_shift.sdc``, timed by the top's sign-off in both modes
       (run 07). The pin skew itself is a condition on the chip (integration notes,
       section 2).

Stalls on every stream are covered by ``+test=stalls`` on ``workload``, by
``+test=stalls +seed=2`` on six cases in turn and by ``+test=stalls +seed=3`` on
``sweep_swapped``. Ties are covered by ``tests/cases/ties``, the extremes of
lambda, vectors and samples by ``tests/cases/extremes`` and weighted bests at the
longest vertical codes by ``tests/cases/far_vertical``, all taken in turn by
``+test=stalls +seed=2``. The sweep cases give the sign-off mutant check a best at every
tile, strip column and reference.

The review found the following sound: the strip schedule (at most one tile result a
cycle, 128 a block, 2,048 positions, 156 cycles, 23 samples, nine columns), the bank
map and the fill's step with the free bank, the throughput of about 156.3 cycles a
block with refills at block-row starts, 11 of the 17 latency cycles, the
{cost, index, dy, dx} key, the weighting widths, the unreachable cost saturation, the
port budgets, the SRAM access time, the broadcast wire delay and the tile pin counts.


Release 1.1 review
==================

The change of release 1.1 (the RESULTS register, made as an ECO on the routed 1.0
top) was reviewed the same way before it was built. Its findings are listed below.
The ECO's testbench runs are named as ``eco/design.json`` lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The count clears at edge 4 of the core reset's assertion and read data is
       taken before the edge, so reads at edges 1 to 4 of a 4-cycle ``rst_n`` pulse
       return the old count, and a 1- to 3-cycle pulse never shows 0 while it lasts.
       A bench written from "reads 0 while asserted" fails a correct design.
     - Serious
     - The interface document (section 4.3) gives the edges: the old count at or
       before edge 4, a transfer at edge 2 counted and then lost, cleared at edge 4.
       The reset column reads "0 after a core reset".
     - ``+test=results``: a read at each edge of 30 core resets of 1 to 4 cycles,
       with a result transferred at edge 2 of each
   * - E2
     - Copying the changed registers' fan-in cones into the database leaves 1.0
       read mux and merge gates of every ``rdata_q`` bit without loads, and sweeping
       them fails the frozen placement check, which counts removed cells.
     - Serious
     - Word 3 reads 0 in 1.0, so the ECO only adds logic: the counter, and a word 3
       term ORed into each of D[15:0] of the read data register. No 1.0 cell is
       removed, moved or left without loads.
     - The ECO sign-off's ``frozen`` and ``equiv`` checks (run 09); the ECO stage's
       own count of moved, resized and removed cells
   * - E3
     - A counter fed by a registered transfer misses a transfer at an odd ``clk``
       edge for a read at the next even edge, and agrees with the correct design in
       same-edge, reset and end-of-run reads.
     - Serious
     - A read one ``clk`` edge after a transfer, and planted faults for a late count
       and for a count also cleared by the configuration reset.
     - ``+test=results``; faults ``eco1_late_count`` and ``eco1_config_clear``,
       which fail the ECO's bench in every whole sign-off run
   * - E4
     - The largest case returns 296 results (bit 8), and a wrap needs over 10
       million cycles, so a 9-bit counter passes every bench case.
     - Minor
     - The counter is a module of its own, simulated alone through the wrap. Every
       case reads RESULTS at its end.
     - ``make check-result-count`` (71,300 transfers, one wrap), which fails a
       9-bit copy (fault ``count_nine_bits``)
   * - E5
     - A decode of address bits 3 and 2 would return the count at 0x1C, 0x2C and up
       to 0xFC, which read 0 in 1.0, and the 1.0 bench reads 0xFC only right after
       reset, when the count is 0.
     - Minor
     - Word 3 is decoded from bits 7 to 2, and the bench reads 0x1C to 0xFC during
       traffic.
     - ``+test=results``: reads of 0x1C, 0x2C to 0xFC and 0x0F during traffic

The review found the following sound: setup from ``clk`` to ``axil_clk`` into the
read data register, the same-edge read against the 48 ps hold uncertainty between
the clocks, the 16 new flops on the top's chain of 475, a configuration reset alone,
and both resets together.


Release 1.2 review
==================

The plan of release 1.2 (a new layout of the top with release 1.1's function, its
cells and power recovered and its clock trees balanced) was reviewed against the
requirements before it was built. Its findings are listed below (new in 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Balancing the clock trees moves the ``axil_clk`` registers from about 130 ps
       to about 470 ps after the pin at SS. The block's sign-off passes, because
       the AXI4-Lite port budgets count from that arrival, but a master timed to
       release 1.1 sees each input sampled later and each output launched later.
     - Serious
     - The move is published in the integration notes (section 2.1) as a change
       from release 1.1, with each clock's arrival at SS, TT and FF in both
       releases. The hand-off timing models and SDC files carry the new arrivals.
     - Integration notes, section 2.1; ``make readback`` of the AXI4-Lite ports
       on the release 1.2 views (run 12)
   * - P2
     - A crossing hold need taken without the allowed skew, and a balance met at SS
       alone: an ``axil_clk`` mean 41.6 ps before ``clk``'s adds 41.6 ps of hold
       need on every configuration path, and a root delay that matches at SS drifts
       at FF.
     - Moderate
     - The ``axil_clk`` mean lies 0 to 41.6 ps after the ``clk`` mean at SS and at
       FF. The flow checks both corners, and each crossing path's need is taken from
       its FF launch and capture arrivals.
     - ``make check-clock-balance`` at SS and FF, with its planted fault
       ``balance_delay_removed``; sign-off goals ``axil_clk_offset_ss_ps`` and
       ``axil_clk_offset_ff_ps`` (runs 11 and 12)
   * - P3
     - The hold-buffer target had no basis beyond the crossings: removing all 462
       crossing buffers still left 2,449.
     - Moderate
     - The 1.1 hold buffers were classed by cause first (scan links across clock
       gates, crossings, SRAM inputs, ports), each class fixed at its cause, and
       each class's need derived from its FF arrivals (specification, section 16.4).
     - ``make report-hold`` on release 1.1 and on run 11's layout (run record 11)
   * - P4
     - The engine's power figure counts each SRAM twice, its Liberty power and the
       4 mW allowance of the drop analysis, while the integration notes said 4 mW
       each.
     - Moderate
     - Engine power and energy are recorded with each SRAM counted once, release
       1.1's figures are corrected in the integration notes (section 1.2), and the
       drop analysis keeps the allowance.
     - Sign-off goals ``engine_power_mw`` and ``engine_energy_nj`` (runs 11 and 12)
   * - P5
     - Copying the broadcast registers, one set a tile, would add 1,880 flops,
       about 2 mW and three or four more chains whose scan ports the kept pins do
       not allow.
     - Moderate
     - No register is copied and no scan port is added. The broadcast nets are
       planned instead (specification, section 16.3).
     - ``make report-cells`` (5,411 flip-flops, as in the release 1.1 ECO top: the
       1.0 top's 5,395 and the result counter's 16); the ``frozen`` check of ports
       and pins (run 11)

Release 1.3 review
==================

The plan of release 1.3 (spare cells in the base layers of both levels, with release
1.2's function) was reviewed against the requirements before it was built. Its
findings are listed below (new in 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A used spare flop had no clock that works at 1.2 GHz. 5,599 of the tile's
       5,614 flops are behind its 65 clock gates, enabled by the stage valids. A
       status bit on the nearest gated leaf gets no edge while its stage is idle,
       so its reset never acts, and an ungated leaf is early by the gate and a
       buffer level against the +20 and +8 ps margins.
     - Serious
     - The specification states, for each region, which clock nets a used flop may
       take and what setup and hold that costs (section 17.6). Spare clock gates
       stand at the tile's control logic and at each unit of the top.
     - ``make check-spares`` (each spare flop's wire distance to the nearest gated
       and ungated leaf) and ``make report-spare-slack`` (the leaves' arrivals by
       region), run 14; the first metal-only change's reset simulation and
       sign-off in both modes
   * - S2
     - RVT spares of the smallest drives cost 49 to 79 ps a gate at SS, and an
       extra enable about 85 ps, against a tile floor of +20 ps, and a metal-only
       change can neither resize a cell nor change its threshold.
     - Serious
     - Spares are LVT at the x1 and x2 drives. A report gives, by tile stage and top
       unit, the endpoints with less slack than one spare gate and its wire, and the
       specification names which endpoints a metal-only change can serve
       (section 17.7).
     - ``make report-spare-slack`` (threshold 51.3 ps at SS, computed by the timer),
       run 14
   * - S3
     - The reach guaranteed one cluster while the largest change needed two, and
       two clusters everywhere do not fit the tile's utilization band.
     - Serious
     - Two design cases, 8 gates and 1 flop within 15 um and 16 gates and 2 flops
       within 30 um, with reach as wire length. A tile cluster holds the smaller
       case, and 30 clusters take 40.3 um2 of the band (section 17.3).
     - ``make check-spares`` (spares of each kind within reach of every cell) and
       ``make check-utilization`` on the 1.3 tile, run 14
   * - S4
     - The spare check failed by construction: the port buffers of the top's scan
       pins lie far from any unit's cluster, and a used spare has untied inputs and
       a connected output.
     - Minor
     - The check counts the cells that a change can touch by rule (section 17.1).
       A list of used spares is skipped by the tie, tree and chain rules, and reach
       counts unused spares only.
     - ``make check-spares`` on both 1.3 levels, ``check-spares-LEVEL-used`` (a copy
       with one spare connected, passing with the list and failing without it) and
       the planted fault ``spares_region_removed`` of each level, run 14
   * - S5
     - The tile and flat hold targets of +8.0 ps rested on 0.4 ps, since release
       1.2's tile and flat hold were both +8.4 ps and the tile's repair aims at 5 ps.
     - Minor
     - The tile and flat hold targets are at least +5.0 ps, the tile's repair
       margin. Hold buffers beyond release 1.2's are charged to the band with the
       spares.
     - The tile's sign-off goal ``hold_slack_ns``, ``make check-flat`` (its floors
       of 10 ps setup and 5 ps hold) and ``make check-utilization``, run 14

Release 1.4 review
==================

The plan of release 1.4 (crosstalk closure of both levels, with release 1.3's function
and spares) was reviewed against the requirements before it was built. Its findings
are listed below (new in 1.4), each with what covers it so far.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The tile's views and its 240 ps input budget are plain figures, so a path
       closed under coupling at the top can fail across the boundary by the push
       on its tile part while both level checks pass.
     - Serious
     - The top's coupled timing holds every tile input within 240 ps and every tile
       output within its 200 ps budget, with the 20 ps least input delay, and flat
       timing is run with each level's coupled parasitics.
     - The tile-pin figures and the failing-end table of
       ``make check-coupling-callao_ime`` and ``make check-flat-coupled``, with their
       planted faults (specification, section 18.4). Both fail on the 1.4 layout:
       the tile pins miss their budgets even in plain timing, and coupled flat
       timing misses on scan links and inside the tiles. Open (section 18.6).
   * - X2
     - Under the router's aim, set at placement, the top's port buffers (402 in 1.3)
       would not be made, and port delays would grow with a missed period.
     - Serious
     - The timer state is named once (coupling 2, port factor 0, layout parts,
       noise cures and fitted terms off), set at the top after the port buffers,
       and each stage checks that without crosstalk terms it times as plain.
     - The ``timer`` lines of each stage report and the port-buffer count of the
       top's clock tree stage (specification, section 18.1)
   * - X3
     - The tile's noise cures were never turned off, and under the aim they would
       buffer the whole tile.
     - Serious
     - The tile's placement turns them off before the aim is set, and the coupling
       check reports the setting of each final database.
     - ``make check-coupling-sad_tile`` (``timer stored`` line) and
       ``make check-utilization``
   * - X4
     - The coupled hold target rested on the router's hold figure, which no
       simulation had checked.
     - Serious
     - Coupled hold of at least +5.0 ps at each level, and a circuit simulation at
       FF of the worst hold victims with neighbours switching the same way.
     - ``make report-coupling-spice`` at FF and SS on both 1.4 levels (specification,
       section 18.7). It put the top's input port nets past the router's figure, so
       the top's hold closes to the static bound in the routed recovery stage and
       ``make check-coupling-callao_ime`` judges hold on both.
   * - X5
     - Global-route estimates hold one capacitance a layer and no spacing term, so
       they cannot judge the layer and spacing ideas that failed in 1.2.
     - Minor
     - Layer and spacing ideas are judged on a detailed route; global route screens
       sizing and buffering.
     - Double spacing and width were judged on detailed routes: on the tile's 1,400
       fan-out nets (coupled setup from +17.8 to -15.1 ps) and on the top's scan-in
       nets (-23.1 to -24.6 ps). Neither was kept (specification, section 18.3).

Release 1.4 closing review
==========================

The closing plan of release 1.4 (scan links by mode, the split of the period between
the levels, coupled flat timing on the contract's reference) was reviewed against the
requirements before it was built. Its findings are listed below, each with what covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A full false path on the scan links would take the chain heads' hold out of
       the layout's repairs, and the shift mode's hold check would then find the
       heads short.
     - Serious
     - The functional exceptions are setup only (``set_false_path -setup`` from
       ``scan_in`` and to ``scan_out``); hold stays timed in ``func`` and repaired.
     - The shift-mode coupled hold of both levels (``make check-coupling-LEVEL``)
       and of the flat design (``make check-flat-coupled``), and the tile's chain
       head in shift among the simulated hold victims (specification, section 18.7)
   * - Y2
     - The tile's coupled hold rested on a simulation of an earlier layout, and the
       top's quiet decks failed the report's own 20 % check.
     - Serious
     - The deck gap is traced and mended, the simulation runs on the final layouts
       with a chain head in shift, each level reports static hold in both modes,
       and a level whose simulated push exceeds the router's by more than 5 ps
       closes to its static hold.
     - ``make report-coupling-spice`` and the coupling checks on the release
       layouts (specification, section 18.7)
   * - Y3
     - The split's sum left out the clock offset between the levels, so a pin that
       met a split counted from the top's mean could still miss flat.
     - Serious
     - The split counts from the mean clock arrival at the tile's registers as the
       top's timing sees it, carries the launch-to-capture offset as a term, keeps
       a margin of at least that offset, and the broadcast registers are clocked
       against the tiles' capture edge.
     - The top's coupling check of every tile pin against the tile's SDC, and
       flat coupled timing (specification, section 10.6)
   * - Y4
     - One mean of every register is not the reference of the port budgets.
     - Minor
     - The flat checks count each port from the mean of the top's own registers of
       its clock, as the SDC and the integration notes state.
     - ``make check-flat`` and ``make check-flat-coupled``, with their planted
       faults (one counts the AXI4-Lite budgets from the port edge)
   * - Y5
     - The scan-in proof at the top cannot see into the tiles, and a fault in mid
       chain would show nothing.
     - Minor
     - The top's proof covers its own registers, outputs and tile input pins, shows
       that every tile ``scan_en`` pin follows ``scan_en``, and cites the tile's
       proof. The planted fault sits on a chain head at each level.
     - ``make check-scan-in`` and ``make check-scan-in-fault`` (specification,
       section 7.3)

Release 1.5
===========

Release 1.5 mends one fault of release 1.4 that a simulation at the ports showed,
and changes no architecture. The fault is listed below with the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - One STATUS read showed a state that the engine never has. A read transferred
       at the edge of a block's last read returned 0x0010FFFF (no search, all
       columns FILLED), and a read four edges after the last row of a loaded
       block's last column returned 0x0030FFFF (the block waiting) with all nine
       columns FILLED. Bit 22 came from the sequencer's running flag, which falls one
       edge before the banks take the last read, and bit 21 from the registered
       start check, one cycle behind the column states.
     - Minor
     - Bit 22 is the running flag or the release stage behind it, and bit 21 the
       start check's AND of the same cycle, selected by the next buffer. Every
       STATUS field then describes one cycle (interface document, section 4.2).
     - ``+test=row_change +then=status_edges``, which fails on release 1.4's
       sequencer, in runs 25 to 27
