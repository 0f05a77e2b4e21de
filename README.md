# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of release 1.5 (runs 26 and 27) on M3 to M7: the
eight tiles in two rows of four, the south row mirrored, and the spine between them,
where the SRAMs stand under the crossings on M7 (violet). It is drawn by `make picture`
(`flow/layout_picture.py`) from the top's GDS. The specification (section 17.4)
shows the tile with its spare clusters marked (`make picture-spares`).

## Releases

| Release | Built from | Runs | Content |
|---|---|---|---|
| 1.0 | 3d0ba9f (first signed off at a0bb180) | 07 (record), 08 (release), 10 | the engine as specified |
| 1.1 | 3d0ba9f | 09 (record), 10 (release) | 1.0 with the RESULTS register (0x0C), an ECO on the routed 1.0 top |
| 1.2 | 7bffb24 | 11 (record), 12 (release) | 1.1's function in a new layout of the top: fewer cells, less power, balanced clock trees |
| 1.3 | 01d9f9b | 14 (record), 15 (release) | 1.2's function with spare cells in the base layers of the tile and the top |
| 1.4 | 6e3021f (run 23 recorded on 0e2af3c) | 16 to 18 and 20 to 23 (record), 19 (release of run 18's layout), 24 (release) | 1.3's function and spares in a layout of both levels whose repairs time with coupling, scan links timed in shift, a split of the period held by both levels, a trimmed `axil_clk` balance and spare covers with room for later cells and a used spare |
| 1.5 | 49db135 (run 26 recorded on b4b1390) | 25 and 26 (record), 27 (release) | 1.4's tile, and the top laid out again from RTL in which every STATUS field describes one cycle |

The repository carries no release tags; each release is named by the commit that
builds it and its run records. Releases 1.0 and 1.1 are built from a checkout of
commit 3d0ba9f, which holds release 1.0's RTL in `rtl/` and release 1.1's change in
`eco/`: there `make gds-callao_ime` gives the 1.0 top, `make gds-callao_ime_eco1`
the 1.1 top from it, `make signoff` signs off the tile and both tops, and
`make handoff` (1.1) or `make handoff HANDOFF_RELEASE=1.0` collects the views, as
run 10 did. Release 1.2 is built, signed off and handed over by the same targets
on a checkout of commit 7bffb24 (runs 11 and 12), release 1.3 on a checkout of
commit 01d9f9b (runs 14 and 15), release 1.4 on a checkout of commit 6e3021f
(runs 23 and 24), and release 1.5 on a checkout of commit 49db135 (runs 26 and 27).
Main builds release 1.5, with one test case and one planted test fault added after
it and no design file changed. No ECO script or patch of a later release stands in the
tree, since release 1.5 lays out the top again: the release 1.1 ECO, the only
one, runs at commit 3d0ba9f.

Release 1.3 carries spare cells in the base layers of both levels, so that a later
change of a few gates and flops can be made in the metal layers alone: 30 clusters
in the tile and 63 at the top, of LVT gates, scan flops and clock gates, each input
tied low (specification, section 17; integration notes, section 9). The top's die,
core, pins, pin order, tile and SRAM places, grid and bump feed points stay release
1.1's, and the tile's die, core, pins and pin order release 1.0's, both proved by
the sign-off's `frozen` check. The AXI4-Lite timing at the pins is that of release
1.2, which moved it from release 1.1 (`doc/integration.rst`, section 2.1).

Release 1.4 closes crosstalk delay in the layout. The repairs of both levels time
with the router's coupling-aware timer, layout may size the scan flops, the top's
port buffers are BUFx4, and a routed recovery stage takes back the repair cells that
the routed levels do not need (specification, section 18). `make check-coupling-LEVEL`
holds each routed level to coupled setup of at least 0.0 ps at SS and coupled hold
of at least +5.0 ps at FF, in both modes. The sign-off itself times no crosstalk.
The scan links are timed in the shift mode alone, with a formal proof that no
register takes `scan_in` while `scan_en` is low (`make check-scan-in`), and the tile
pins are held at both levels to a split of the period counted from the tiles' own
clock (specification, sections 7.3 and 10.6).

Release 1.5 takes STATUS bits 21 and 22 from the same cycle as the column states,
so that one read shows one state of the engine (interface document, section 4.2;
specification, section 19). The tile is release 1.4's, unchanged. The top is laid out again, with feeder
register groups moved into their tiles' columns at placement, missed broadcast
nets opened to the global route's repair, and SLVT flops with setup to spare swapped
to LVT at the end of the ECO stage (specification, section 19.2).

## Targets and results

The figures below are release 1.5's, from run 27, one `make signoff` with
`--release` on a clean checkout of commit 49db135 beside the locked files, with an
empty build folder (`runs/27-release-1.5.rst`). Run 26 (`--record`, commit
b4b1390) gave the same final DEFs and figures. Slack is at SS for setup and at FF
for hold, with extracted parasitics, 5 % OCV and the specification's uncertainty.
Coupled figures are the router's coupling-aware timing (`make check-coupling-LEVEL`).
Release 1.4's figures are in run records 23 and 24, release 1.3's in 14 and 15,
release 1.2's in 11 and 12, release 1.1's in 09, release 1.0's in 07.

The targets of release 1.5 (specification, section 19), each against release 1.4:

| Target | Release 1.4 (run 24) | Release 1.5 (run 27) | Bound | From |
|---|---|---|---|---|
| STATUS read at every `clk` edge around a block's last read and a column's fill | bench run fails (release 1.4's sequencer) | passes | every read one state of the engine (interface, section 4.2) | bench `+test=row_change +then=status_edges` |
| Top logic power, TT | 19.32 mW | 19.20 mW | at most 19.4 mW | sign-off goals |
| Top setup SS / hold FF | +85.0 / +9.1 ps | +80.9 / +9.4 ps | at least +30.0 / +8.0 ps | sign-off goals |
| `axil_clk` less `clk` mean arrival, SS / FF | +22.7 / +17.7 ps | +21.2 / +18.0 ps | 0 to +41.6 ps at both | sign-off goals |
| Same, own check on the routed top | +23.2 / +18.0 ps | +21.7 / +18.3 ps | inside the window | `make check-clock-balance` |
| Coupled setup SS / hold FF in `func`, top | +8.8 / +6.1 ps | +6.2 / +6.3 ps | at least 0.0 / +5.0 ps | `make check-coupling-callao_ime` |
| Coupled setup SS / hold FF in `shift`, top | +1,997.9 / +6.1 ps | +1,854.3 / +6.3 ps | at least 0.0 / +5.0 ps | `make check-coupling-callao_ime` |
| Coupled flat setup SS / hold FF in `func` | **-2.2** / +6.1 ps | **-1.9** / +6.1 ps | at least 0.0 / +5.0 ps | `make check-flat-coupled`; missed |
| Flat timing, setup SS / hold FF | +57.8 / +7.0 ps | +57.8 / +7.0 ps | at least +10.0 / +5.0 ps | `make check-flat` |
| Tile pins under the top's coupled timing | inputs 397.0 (440) and 351.3 (390) ps, results 354.4 (440) and 393.6 (500) ps, least 31.6 ps plain | inputs 408.0 (440) and 336.6 (390) ps, results 395.7 (440) and 408.2 (500) ps, least 29.7 ps plain | within the split of specification 10.6; least 20 ps | `make check-coupling-callao_ime` |
| Top spare check, final layout | 70 clusters, 1,027 cells | 72 clusters, 1,056 cells, planted fault failing | passes; planted fault fails | `make check-spares` |
| Top placed cells / hold cells | 23,702 / 1,001 | 24,060 / 952 | at most 27,000 / 1,160 | sign-off goal, final netlist |
| SLVT share, top | 9.3 % | 6.9 % | at most 25 % | `make check-slvt-callao_ime` |
| Engine power and workload energy, each SRAM counted once | 178.7 mW, 1,045.5 nJ | 178.5 mW, 1,044.6 nJ | recorded | sign-off goals |
| Circuit simulation, all cases | every case a figure | every case a figure; top hold closes to static +7.3 ps | every case; deck check within 20 % | `make report-coupling-spice` |
| CI on a clean clone | passed in 935 s (landing of 946e9e1) | passed in 829 s (landing of 409a5c5) | under 20 minutes | `.ci/run` |
| Sign-off, `--record` then `--release` | both PASS (runs 23 and 24) | both PASS in run 27; run 26 failed one planted fault's clean copy (below) | SIGNOFF PASS at both levels | `signoff run` |

The tile is release 1.4's: its final DEF, views and figures are unchanged (setup
+38.4 ps, hold +7.0 ps, 16.43 mW, utilization 63.41 %, SLVT 13.3 %, coupled +7.5 /
+6.1 ps).

The specification's targets, for both levels, with release 1.5's figures (run 27):

| Target | Required | Tile `sad_tile` | Top `callao_ime` | From |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps | setup +38.4 ps, hold +7.0 ps | setup +80.9 ps, hold +9.4 ps | sign-off `slack` |
| AXI4-Lite clock | 1,666 ps, from `clk`, 40 ps pin skew | | offset +21.2 ps at SS, +18.0 ps at FF, inside 0 to 41.6 ps | sign-off goals, `make check-clock-balance` |
| Scan shift | 200 MHz, `scan_en` within 1.5 ns | shift setup +1,192.2 ps | shift setup +1,959.0 ps | sign-off `slack`, mode `shift` |
| Flat timing across the hierarchy | met at SS and FF | | setup +57.8 ps, hold +7.0 ps | `make check-flat` |
| Throughput | at most 185 cycles a block | | 160.09 cycles a block | bench `+test=workload` |
| Latency, last SRAM read to result | at most 17, same in every tile | | 11 cycles, 7 in every tile | `make check-latency` |
| Cells | tile 27,000, top 15,000 own | 25,413 synthesized | 16,107 synthesized | sign-off `size` |
| Die | at most 8,710 and 110,500 um2 | 89.424 x 92.880 um, 8,306 um2, release 1.0's | 391.824 x 270.000 um, 105,792 um2, release 1.1's | sign-off `goals`, `frozen` |
| Channels between tiles | at most 10 um | | 9.936 um | `make check-callao_ime` |
| SLVT share | at most 25 % a level | 13.3 % | 6.9 % | `make check-slvt-LEVEL` |
| Static IR drop | 3 % a rail (tile 1 %, top 2 %) | 0.16 % | `VDD` 1.14 % | sign-off `ir`, bump feed points |
| Datapath flop fanout after placement | at most 20 | 0 flops over 20 | | `make check-sad_tile` |
| Scan chains | at most 500 flops, 250 on `axil_clk` | 12 of 466 to 468 | 11 of 481 to 486, 1 of 70 | `make check-scan-LEVEL` |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | M1-M6 | M1-M7, grid to M9 | sign-off `routing` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off `drc`, `lvs` |

## Status

Release 1.5 is signed off. Run 27 (`--release`, commit 49db135) gave SIGNOFF PASS for
`sad_tile` and `callao_ime`, with every own check's line, and `make handoff`,
`make readback` and `make readback-fault` passed on its checkout. Run 26
(`--record`, commit b4b1390) gave the same layouts and figures but failed the top on
the clean copy of one planted fault, `balance_delay_removed`, whose own balance check
then read the router's extraction (+41.9 ps at SS, outside the window); the check
now reads the open extractor that the sign-off runs (commit a9f0b4f). Run 25 (commit
88d46f7) missed the top logic power goal (20.203 mW) on the first layout of the
repaired RTL. As in release 1.4, one own check misses its target: coupled flat setup
in `func` reads -1.9 ps against 0.0 ps (see the open items). `signoff/pending` is
empty.

Closed after release 1.5, with no design file changed:

* Case `far_vertical` puts weighted-copy bests where \|mvd_y\| is 8,192 or more
  (specification, sections 12.1 and 12.4). Only such a best shows, at the top's
  ports, the fifth lambda row of the tile's vertical rate term (`rate_y` in
  `rtl/tile_rate.sv`). On a fault that subtracts that row the bench fails all four
  of the case's results, in the simulator and in the sign-off's bench, and the
  top's sign-off plants that fault as
  `tests/faults/rate_row_subtracted.patch`. The case runs in the stall run with
  seed 2, so the bench keeps its twelve runs. Run 28 (`make signoff` on a clean
  checkout of fcf2c84) gave SIGNOFF PASS at both levels with the new case and
  fault, final DEFs equal to release 1.5's and every figure equal to run 26's
  record (`runs/28-far-vertical-case.rst`).

Closed in release 1.5 (specification, section 19):

* Every STATUS field describes one cycle: bit 22 is high through the edge of a
  block's last read, and bit 21 is the start check's AND of the same cycle, with
  the running block's RELEASE columns counted as EMPTY. The interface document
  settles both bits (section 4.2), and the bench reads STATUS at every `clk` edge
  from L - 4 to L + 4 around a block's last read and from A to A + 8 after a
  column's last row; the test fails on release 1.4's sequencer.
* The interface document gives the registered AXI4-Lite readies and their
  latencies, the two result slots, the command beat at the edge of a block's last
  read, bits 19:16 and 20 of STATUS, and the sign of a host error with its bound of
  3 cycles in normal operation; the integration notes name release 1.5 as handed
  over and allow both clocks to stop together outside a reset.
* The top is laid out again from the repaired RTL within release 1.4's targets, with
  less logic power (19.20 mW) and SLVT (6.9 %) than release 1.4's top.

Release 1.4 closed crosstalk delay in the layout of both levels, the scan links by
mode, the split of the period between the levels, the `axil_clk` balance, the spare
covers with room and the circuit simulation decks (specification, section 18; runs
16 to 24).

Open:

* Coupled flat setup in `func` reads -1.9 ps at SS on the tiles' column paths
  (`acc_sum` to `cost[31]`), against 0.0 ps, since the tile keeps 7.5 ps of coupled
  setup and the top's clock nets push those paths 10 to 12 ps further in flat
  timing. Three cures were tried in release 1.4 (specification, section 18.10). The
  sign-off does not judge crosstalk, so both levels sign off.
* The top's setup simulation supports neither timer figure (router +6.2 ps, static
  +17.9 ps), and its hold closes to the static figure (+7.3 ps), since the simulated
  push on `blk_data[46]` exceeds the router's by 30.1 ps.
* The broadcast registers' launch against the tiles' mean at FF is not held by the
  top's clock tree stage, and the least-delay cure does not pad the tiles'
  `scan_in` pins, which keep their 0 ps least delay by 0.1 ps under coupling.
* Copy 0's `current_q` registers stay at x 263 um, in the spine's east half, behind
  the placement's buffers, and copy 1's end 13 um east of their column
  (specification, section 19.2).
* The flat push of the top's clock nets on the tiles' paths is covered by margin,
  not removed. Glitch noise is not analysed.
* The top plans its cover for one spare flop used, but only a used gate is tested
  at either level.

Closed in release 1.3:

* Spare clusters stand in the base layers of both levels, placed by a stage of
  their own after global placement at the logic that a change can touch, region by
  region, and kept from every repair (specification, sections 17.1 to 17.4).
* `make check-spares` judges them on each level's final DEF and netlist, with the
  planted fault `spares_region_removed` of each level and a copy with one spare
  connected that passes with the used list and fails without it (run 14). CI runs
  it on the tile.
* `make report-spare-slack` gives, by tile stage and top unit, the endpoints with
  less slack than one spare gate, and the clock arrivals of gated and ungated
  leaves, and the specification names the endpoints that a metal-only change can
  serve (sections 17.6 and 17.7).
* The tile's ports, pins, pin order and outline are proved release 1.0's by a
  `frozen` table against `signoff/start/sad_tile_1.2.def` (`make outline-tile-1.2`).
* The router's coupling-aware timing is reported beside the sign-off's on the
  routed tops of releases 1.2 and 1.3 (`make report-coupling`), and the top's route
  stage cures the hold that coupling takes, endpoint by endpoint.
* The review of the plan (design review, S1 to S5) is covered as
  `doc/design_review.rst` lists.

Other open items and known weaknesses:

* The sign-off analyses no crosstalk delay and no glitch noise; no tool here
  reports glitch peaks.
* A used spare status flop far from the tile's ungated leaves (79.6 um in the
  `sad` region) loses up to 26.0 ps of hold at FF, more than the tile's 5 ps
  target, so such a change needs its own timing (specification, section 17.6).
* The top's hold buffers (641 in run 18) end mostly at the port and clock-crossing
  registers of `u_block_intake`, `u_ref_intake` and `u_config`.
* The largest class left at the top is setup repair's buffers (4,602 cells in run
  18), none of which a placement or driver change was found to remove.
* The routed recovery stage works round by round on estimates of each cell's share
  of a path, and a round's later repairs can take some of its gains back; its
  report gives each round's counts.
* `fakeram_256x64` has a typical timing view only, which stands in at every
  corner with a 10 % derate, so every path through an SRAM and the SRAM power
  (4 mW each, also in the IR drop) are estimates.
* ASAP7 has no LVS deck, so LVS traces the GDS's metal to the cells' pins and
  extracts no device, and the DRC deck judges a sample of windows.
* One mutant survives at each level (argued harmless in the specification,
  section 12.4), and tile control mutant 104, which no input at the top's ports
  can show.
* For the raw copy the fifth lambda row of `rate_y` needs \|mvd_y\| of 16,384 or
  more, which only the tile's own ports can drive. The tile's sign-off runs the
  bench with the top around the tile, so that use of the row is not simulated.
* The testbench checks cost bits 19 to 16 at the result port, not at each tile's
  `best_cost`, because the sign-off fails a bench that binds into the design.
* The sign-off's comparison of each routed netlist with the RTL rests on random
  cycles at the compare points that it lists in its `rtl` folder, and proves the
  rest.
* The sign-off command refuses `--release` together with `--record`, so the record
  and the release are runs of their own.
* The locked `cells` settings (tile 54,000, top 30,000) are twice the
  requirements' estimates (27,000 and 15,000). No check fails on this, so no
  pending row is listed.
* Chip integration must keep the skew between the `clk` and `axil_clk` pins
  within 40 ps and place bumps of at least 16 um at most 50.4 um apart on each
  rail (`doc/integration.rst`, sections 1 and 2).

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test, checks that the
generated cases are current, runs the sign-off command's lock, design and bench
checks on both levels with coverage and mutants on the top, checks the result
counter alone, takes the tile through global placement, holds it to the floorplan
and scan targets, proves the placed netlist equal to the RTL, builds the tile to its
views and runs the spare check with its planted fault and used spare on it and the
coupling check on it, and runs the early sign-off on both levels. It ends with a
line `N passed, N failed, N listed misses`; a listed miss is a kept test that fails
on the current layout, named in the open items above, and does not fail CI
itself; none is listed now. The CI of the landing at 409a5c5 passed in 829 s. A dry
run on a clean clone of fcf2c84 with an empty HOME gave 13 passed, 0 failed and 0
listed misses, its steps taking 1,095 s with a sign-off faults run beside it. The
top's coupling check runs in `make signoff` only, since CI does not route the top.

Each level is built by make, one target a stage, into `build/LEVEL/STAGE/`:

    make synth-sad_tile floorplan-sad_tile scan-sad_tile place-sad_tile
    make spares-sad_tile cts-sad_tile route-sad_tile eco-sad_tile finish-sad_tile gds-sad_tile views-sad_tile
    make synth-callao_ime floorplan-callao_ime scan-callao_ime place-callao_ime spares-callao_ime
    make cts-callao_ime route-callao_ime eco-callao_ime finish-callao_ime gds-callao_ime
    make bumps             # supply feed points of the top into its configuration
    make checks            # latency, reset, SLVT, scan shift, floorplan, utilization,
                           # flat timing plain and coupled, result counter, clock balance,
                           # spares, coupling, scan-in proof
    make check-faults      # each of those checks on a planted fault, which it must fail
    make equivalence-LEVEL # placed netlist against the RTL
    make report-cells      # the top's cells and power by class
    make report-hold       # the top's hold buffers by class, with each class's need
    make report-spare-slack  # endpoints with less slack than one spare gate, by region
    make report-coupling   # the routed top's timing with the router's coupling-aware timer
    make check-coupling-LEVEL  # a routed level's coupled setup and hold in both modes; at the top
                               # also every tile pin against the tile's SDC
    make check-scan-in     # both routed levels independent of scan_in with scan_en low, formal proof
    make check-flat-coupled    # flat timing with both levels' coupled parasitics
    make report-coupling-spice # circuit simulation of coupled victims, both levels, SS and FF
    make report-spare-clock    # clock cost of a used spare flop of the tile, with its wire
    make signoff           # both levels to GDS, sign-off of the tile and the top, own checks
    make handoff           # GDS, LEF, Liberty, netlist, SPEF, SDC and spares of release 1.5 into build/handoff
    make readback          # the hand-off folder timed and compared as chip integration reads it
    make outline-1.1 OUTLINE_FROM=...  # the top's frozen start, from release 1.1's routed top
    make outline-tile-1.2 OUTLINE_TILE_FROM=...  # the tile's frozen start, from release 1.2's tile

A stage is redone when the content of its inputs changes, not their dates. `THREADS`
sets the threads of every tool (default 6).

## Tools

The installed command `signoff` is the project's sign-off, and only its
`SIGNOFF PASS` is signed off. The synthesis, router, simulator and equivalence
tools are named in [tools/README.rst](tools/README.rst), with the step that each
runs. The project also needs OpenROAD, OpenSTA,
KLayout with its Python module, Verilator and Python 3. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`, and none of its files is copied here.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tests/faults/` | deliberate test bugs, patches of `rtl/` that the top's sign-off plants and its bench must fail |
| `rtl/` | SystemVerilog of both levels, release 1.5's function |
| `tb/` | self-checking top-level testbench, cell models for own simulations |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl stage scripts, settings by level and stage, floorplans, grids, the top's tile-net plan and clock balance, pictures |
| `tools/` | synthesis script, tool commands, hooks and tool versions |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`), the frozen starts of the top (release 1.1) and the tile (release 1.2) |
| `runs/` | run table and run records |
