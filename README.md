# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of release 1.4 (runs 23 and 24) on M3 to M7: the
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

The repository carries no release tags; each release is named by the commit that
builds it and its run records. Releases 1.0 and 1.1 are built from a checkout of
commit 3d0ba9f, which holds release 1.0's RTL in `rtl/` and release 1.1's change in
`eco/`: there `make gds-callao_ime` gives the 1.0 top, `make gds-callao_ime_eco1`
the 1.1 top from it, `make signoff` signs off the tile and both tops, and
`make handoff` (1.1) or `make handoff HANDOFF_RELEASE=1.0` collects the views, as
run 10 did. Release 1.2 is built, signed off and handed over by the same targets
on a checkout of commit 7bffb24 (runs 11 and 12), release 1.3 on a checkout of
commit 01d9f9b (runs 14 and 15), and release 1.4 on a checkout of commit 6e3021f
(runs 23 and 24). Main builds release 1.4, whose RTL and testbench are release 1.2's
(release 1.1's function), unchanged.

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

## Targets and results

The figures below are release 1.4's, from run 24, one `make signoff` with
`--release` on a clean checkout of commit 6e3021f beside the locked files,
with an empty build folder (`runs/24-release-1.4.rst`). Run 23 (`--record`, commit
0e2af3c) gave the same final DEFs and figures. Slack is at SS for setup and at FF
for hold, with extracted parasitics, 5 % OCV and the specification's uncertainty.
Coupled figures are the router's coupling-aware timing (`make check-coupling-LEVEL`).
Release 1.3's figures are in run records 14 and 15, release 1.2's in 11 and 12,
release 1.1's in 09, release 1.0's in 07.

The targets of release 1.4 (specification, sections 10.6 and 18), each against
release 1.3 and run 20:

| Target | Release 1.3 (run 14) | Run 20 | Release 1.4 (run 24) | Bound | From |
|---|---|---|---|---|---|
| `axil_clk` less `clk` mean arrival, SS / FF, sign-off | +29.0 / +29.3 ps | -4.4 / +10.4 ps | +22.7 / +17.7 ps | 0 to +41.6 ps at both | sign-off goals |
| Same, own check on the routed top | +27.5 / +29.2 ps | -8.3 ps at SS | +23.2 / +18.0 ps | at least 5 ps inside either edge | `make check-clock-balance` |
| Top spare check, final layout | design cases met | 93 cells short, fault not shown | passes, 70 clusters, planted fault failing | passes; planted fault fails | `make check-spares` |
| Tile spare check with `spare_control_00_aoi22` used | passes (33 clusters) | 7 gates of 8 at `row_raw_copy[79]` | passes; at least 9 gates and 2 flops within 15 um at every cell | passes; out of CI's listed misses | `make check-spares-sad_tile-used` |
| Circuit simulation, all cases | setup only | two cases without figures | every case a figure, deck check -17 to +10 % | every case; deck check within 20 % | `make report-coupling-spice` |
| Coupled setup SS / hold FF in `func`, tile | -62.3 / +2.6 ps | +12.5 / +6.4 ps | +7.5 / +6.1 ps | at least 0.0 / +5.0 ps | `make check-coupling-sad_tile` |
| Coupled setup SS / hold FF in `func`, top | -160.3 / +10.3 ps | +14.3 / +6.5 ps | +8.8 / +6.1 ps; static hold +6.3 ps | at least 0.0 / +5.0 ps | `make check-coupling-callao_ime` |
| Coupled setup SS / hold FF in `shift`, tile / top | not run | +604.9 / +6.4, +1,094.1 / +6.5 ps | +878.4 / +6.1, +1,997.9 / +6.1 ps | at least 0.0 / +5.0 ps | `make check-coupling-LEVEL` |
| Coupled flat, setup SS / hold FF, `func` / `shift` | not run | +10.0 / +6.4, +843.9 / +6.4 ps | **-2.2** / +6.1, +1,782.3 / +6.1 ps | at least 0.0 / +5.0 ps | `make check-flat-coupled`; missed |
| Tile pins under the top's coupled timing | not judged | inputs 410.4 (440) and 335.6 (390) ps, results 376.6 (440) and 406.1 (500) ps, least 27.2 ps | inputs 397.0 (440) and 351.3 (390) ps, results 354.4 (440) and 393.6 (500) ps, least 31.6 ps plain | within the split of specification 10.6; least 20 ps | `make check-coupling-callao_ime` |
| Scan-in proof, tile and top | none | proved, planted fault failing | proved, planted fault failing | proved | `make check-scan-in` |
| Tile setup SS / hold FF | +33.1 / +7.7 ps | +49.9 / +8.1 ps | +38.4 / +7.0 ps | at least +20.0 / +5.0 ps | sign-off goals |
| Top setup SS / hold FF | +34.6 / +11.9 ps | +89.7 / +9.1 ps | +85.0 / +9.1 ps | at least +30.0 / +8.0 ps | sign-off goals |
| Flat timing, setup SS / hold FF | +33.0 / +7.8 ps | +63.2 / +8.1 ps | +57.8 / +7.0 ps | at least +10.0 / +5.0 ps | `make check-flat` |
| SLVT share, tile / top | 10.0 / 7.6 % | 12.5 / 10.1 % | 13.3 / 9.3 % | at most 25 % each | `make check-slvt-LEVEL` |
| Tile utilization, routed | 63.16 % | 63.34 % | 63.41 % | 62.00 to 63.48 % | `make check-utilization` |
| Tile power / top logic power, TT | 15.9 / 17.4 mW | 16.5 / 19.1 mW | 16.4 / 19.3 mW | at most 17.0 / 19.4 mW | sign-off goals |
| Top placed cells, own / hold cells of the top | 23,189 / 737 | 22,666 / 839 | 23,702 / 1,001 | at most 27,000 / 1,160 | sign-off goal, final netlist |
| Engine power and workload energy, each SRAM counted once | 172.7 mW, 1,010.5 nJ | 179.2 mW, 1,048.5 nJ | 178.7 mW, 1,045.5 nJ | recorded | sign-off goals |
| CI on a clean clone | 968 s | about 16 min in a dry run | 13 passed, 0 failed, 0 listed misses in about 21 min in a dry run of a77e8b4 (JOBS=3, beside a record run); the landing's own time not yet known | under 20 minutes | `.ci/run` |
| Sign-off, `--record` then `--release` | both PASS | tile PASS, top FAIL | both PASS (runs 23 and 24) | SIGNOFF PASS at both levels | `signoff run` |

The specification's targets, for both levels, with release 1.4's figures (run 24):

| Target | Required | Tile `sad_tile` | Top `callao_ime` | From |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps | setup +38.4 ps, hold +7.0 ps | setup +85.0 ps, hold +9.1 ps | sign-off `slack` |
| AXI4-Lite clock | 1,666 ps, from `clk`, 40 ps pin skew | | offset +22.7 ps at SS, +17.7 ps at FF, inside 0 to 41.6 ps | sign-off goals, `make check-clock-balance` |
| Scan shift | 200 MHz, `scan_en` within 1.5 ns | shift setup +1,192.2 ps | shift setup +2,118.9 ps | sign-off `slack`, mode `shift` |
| Flat timing across the hierarchy | met at SS and FF | | setup +57.8 ps, hold +7.0 ps | `make check-flat` |
| Throughput | at most 185 cycles a block | | 160.09 cycles a block | bench `+test=workload` |
| Latency, last SRAM read to result | at most 17, same in every tile | | 11 cycles, 7 in every tile | `make check-latency` |
| Cells | tile 27,000, top 15,000 own | 25,413 synthesized | 16,131 synthesized | sign-off `size` |
| Die | at most 8,710 and 110,500 um2 | 89.424 x 92.880 um, 8,306 um2, release 1.0's | 391.824 x 270.000 um, 105,792 um2, release 1.1's | sign-off `goals`, `frozen` |
| Channels between tiles | at most 10 um | | 9.936 um | `make check-callao_ime` |
| SLVT share | at most 25 % a level | 13.3 % | 9.3 % | `make check-slvt-LEVEL` |
| Static IR drop | 3 % a rail (tile 1 %, top 2 %) | 0.16 % | `VDD` 1.14 % | sign-off `ir`, bump feed points |
| Datapath flop fanout after placement | at most 20 | 0 flops over 20 | | `make check-sad_tile` |
| Scan chains | at most 500 flops, 250 on `axil_clk` | 12 of 466 to 468 | 11 of 481 to 486, 1 of 70 | `make check-scan-LEVEL` |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | M1-M6 | M1-M7, grid to M9 | sign-off `routing` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off `drc`, `lvs` |

## Status

Release 1.4 is signed off. Run 23 (`--record`, commit 0e2af3c) and run 24
(`--release`, commit 6e3021f) gave SIGNOFF PASS for `sad_tile` and
`callao_ime`, with every own check's line. `make handoff`, `make readback` and
`make readback-fault` passed on run 24's checkout. One own check misses its target
on the release layout: coupled flat setup in `func` reads -2.2 ps against 0.0 ps
(see the open items). `signoff/pending` is empty.

Closed in release 1.4 before its closing (run 18, specification, section 18): the
repairs of both levels time with coupling, a routed recovery stage takes back the
hold buffers, cell sizes and SLVT cells that the routed levels do not need, the
top's SLVT share fell from 26.4 to 8.4 % and its hold buffers from 1,716 to 641,
the tile returned to its utilization band, and both levels met their spare design
cases.

Closed in release 1.4's closing (specification, sections 7.3, 10.6 and 18):

* The scan links are timed in the shift mode alone: in `func` setup is false from
  `scan_in` and to `scan_out`, hold stays timed, and `make check-scan-in` proves
  with the equivalence checker that with `scan_en` low no register of either
  routed level and no output but `scan_out` depends on `scan_in`. Its planted
  fault ties SE high on a chain head. The sign-off lists the links into the tiles
  as a crossing of scheme `other` in `func`, citing the proof.
* The tile pins are held to a split of the period counted from the tiles' own mean
  clock, with the launch offset as a term and a margin over it (specification,
  section 10.6). The top's broadcast inverters stand beside their registers, the
  broadcast launches with the tiles' capture edge, every tile pin is held by a
  path delay while the top is laid out, and the routed recovery sizes the drivers
  of pins near their share and pads the pins under the least delay. The top's
  coupling check reads the budgets from the tile's SDC.
* Both levels' coupling checks and the flat coupled check time `func` and `shift`;
  all three passed on run 20's layout.
* The flat checks count each port from the top's own registers of its clock, and
  the 20 port hold buffers of run 17 are gone, since that reference does not need
  them.
* The 31.7 ps that the tiles' paths lost in flat timing was traced to the
  couplings of the top's clock nets; the tile keeps a coupled setup floor for it.
* The circuit simulation's deck gap was traced to three faults of the deck and
  mended; on run 18's layout every deck reads within 9 % of the timer.
* The `u_merge` end of run 18 and the port paths that missed coupled setup later
  are mended in the routed recovery, where the buffers of such ports are sized
  net by net.

Closed in release 1.4's final layout (specification, sections 18.7, 18.9 and 18.10):

* The `axil_clk` balance is trimmed by the chain's length and the mix of its
  buffers' flavours, at the clock tree stage on the placement estimate and again in
  the ECO stage on an extraction by the open extractor that the sign-off runs,
  which read the `clk` tree 13.5 ps later at SS than the router's extraction on run
  20's layout. The ECO stage stops unless both corners are 5 ps inside the window.
  The own balance check counts registers at the midpoint of early and late arrival,
  as the sign-off does, and reads within 0.5 ps of it.
* The top's spare cover counts every placeable point of the spine's rows, so the
  least-delay buffers at the tile pins and the repairs at the spine's ends that ran
  short in run 20 (88 and 5 cells) are covered: 70 clusters, 1,027 cells and
  149.5 um2 against run 18's 63, 894 and 123.5 um2, 1.25 uW of leakage at TT.
* Both covers plan for one spare used: clusters that a cell needs alone carry a
  reserve (tile: an INVx1 and an SDFHx1 on 29 of 32 clusters; top: an SDFHx1 on 34
  of 70). The used-spare check passes, and CI runs it as a step again.
* The circuit simulation's decks start every source at 0 V and use the simulator's
  sparse solver, which cured the stalls at the initial time point and between close
  neighbour corners; every case of the final layouts has figures.
* The tile keeps its utilization band with the reserves since its routed area
  recovery keeps the coupled target of 0 ps, the only margin at which the router's
  recovery gave area back.

Open for release 1.4:

* Coupled flat setup in `func` reads -2.2 ps at SS on the tiles' column paths
  (`acc_sum` to `cost[31]` in `u_tile1` and `u_tile2`), against 0.0 ps, since the
  tile with its reserves keeps 7.5 ps of coupled setup and the top's clock nets push
  those paths 10 to 12 ps further in flat timing. Three cures were tried
  (specification, section 18.10). An SLVT speed-up in the tile met the target
  (+0.9 ps, run 22) but moved the top's broadcast launch by 12 ps at FF, which took
  1,396 least-delay hold buffers and the top's logic power over its 19.4 mW, and
  was taken back. The sign-off does not judge crosstalk, so both levels sign off.
* The top's setup simulation supports neither timer figure: on `res_data[6]` the
  simulated push exceeds the router's by 13.8 ps, and on `blk_data[47]` a glitch
  counts as delay. The top's coupled setup rests on the router's +8.8 ps.
* The broadcast registers' launch against the tiles' mean at FF is not held by the
  top's clock tree stage (4.3 and 16.6 ps ahead in runs 21 and 22), and the
  least-delay cure does not pad the tiles' `scan_in` pins.
* The flat push of the top's clock nets on the tiles' paths is covered by margin,
  not removed; wider rules on the clock trunk made it worse.
* Glitch noise is not analysed.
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
on the current layout, named in the open items below, and does not fail CI
itself; none is listed now. The last landing's CI took 1,019 s, and a dry run on
a clean clone of a77e8b4 with JOBS=3 beside a sign-off run took about 21 minutes,
with 13 passed, 0 failed and 0 listed misses. The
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
    make handoff           # GDS, LEF, Liberty, netlist, SPEF, SDC and spares of release 1.4 into build/handoff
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
| `rtl/` | SystemVerilog of both levels, release 1.1's function |
| `tb/` | self-checking top-level testbench, cell models for own simulations |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl stage scripts, settings by level and stage, floorplans, grids, the top's tile-net plan and clock balance, pictures |
| `tools/` | synthesis script, tool commands, hooks and tool versions |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`), the frozen starts of the top (release 1.1) and the tile (release 1.2) |
| `runs/` | run table and run records |
