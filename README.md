# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of release 1.4's layout (run 16) on M3 to M7: the eight
tiles in two rows of four, the south row mirrored, and the spine between them, where
the SRAMs stand under the crossings on M7 (violet). It is drawn by `make picture`
(`flow/layout_picture.py`) from the top's GDS. The specification (section 17.4)
shows the tile with its spare clusters marked (`make picture-spares`).

## Releases

| Release | Built from | Runs | Content |
|---|---|---|---|
| 1.0 | 3d0ba9f (first signed off at a0bb180) | 07 (record), 08 (release), 10 | the engine as specified |
| 1.1 | 3d0ba9f | 09 (record), 10 (release) | 1.0 with the RESULTS register (0x0C), an ECO on the routed 1.0 top |
| 1.2 | 7bffb24 | 11 (record), 12 (release) | 1.1's function in a new layout of the top: fewer cells, less power, balanced clock trees |
| 1.3 | 01d9f9b | 14 (record), 15 (release) | 1.2's function with spare cells in the base layers of the tile and the top |
| 1.4 (not released) | main | 16 (record) | 1.3's function and spares in a layout of both levels whose repairs time with coupling |

The repository carries no release tags; each release is named by the commit that
builds it and its run records. Releases 1.0 and 1.1 are built from a checkout of
commit 3d0ba9f, which holds release 1.0's RTL in `rtl/` and release 1.1's change in
`eco/`: there `make gds-callao_ime` gives the 1.0 top, `make gds-callao_ime_eco1`
the 1.1 top from it, `make signoff` signs off the tile and both tops, and
`make handoff` (1.1) or `make handoff HANDOFF_RELEASE=1.0` collects the views, as
run 10 did. Release 1.2 is built, signed off and handed over by the same targets
on a checkout of commit 7bffb24 (runs 11 and 12), and release 1.3 on a checkout of
commit 01d9f9b (runs 14 and 15). Main builds release 1.4's layout, whose RTL and
testbench are release 1.2's (release 1.1's function), unchanged.

Release 1.3 carries spare cells in the base layers of both levels, so that a later
change of a few gates and flops can be made in the metal layers alone: 30 clusters
in the tile and 63 at the top, of LVT gates, scan flops and clock gates, each input
tied low (specification, section 17; integration notes, section 9). The top's die,
core, pins, pin order, tile and SRAM places, grid and bump feed points stay release
1.1's, and the tile's die, core, pins and pin order release 1.0's, both proved by
the sign-off's `frozen` check. The AXI4-Lite timing at the pins is that of release
1.2, which moved it from release 1.1 (`doc/integration.rst`, section 2.1).

Release 1.4 closes crosstalk delay in the layout. The repairs of both levels time
with the router's coupling-aware timer, layout may size the scan flops, and the
top's port buffers are BUFx4 (specification, section 18). `make check-coupling-LEVEL`
holds each routed level to coupled setup of at least 0.0 ps at SS and coupled hold
of at least +5.0 ps at FF. The sign-off itself times no crosstalk.

## Targets and results

The figures below are release 1.4's layout, from run 16, one `make signoff` with
`--record` on a clean checkout of commit 6652335 beside the locked files
(`runs/16-release-1.4-record.rst`). No release run of 1.4 has been made. Slack is at
SS for setup and at FF for hold, with extracted parasitics, 5 % OCV and the
specification's uncertainty. Coupled figures are the router's coupling-aware timing
(`make check-coupling-LEVEL`). Release 1.3's figures are in run records 14 and 15,
release 1.2's in 11 and 12, release 1.1's in 09, release 1.0's in 07.

The targets of release 1.4 (specification, section 18), each against release 1.3:

| Target | Release 1.3 (run 14) | Release 1.4 (run 16) | Bound | From |
|---|---|---|---|---|
| Coupled setup SS, tile / top | -62.3 / -160.3 ps | +27.5 / -20.1 ps (4 scan-in ends) | at least 0.0 ps | `make check-coupling-LEVEL`; top open |
| Coupled hold FF, tile / top | +2.6 / +10.3 ps | +5.8 / +11.9 ps | at least +5.0 ps | `make check-coupling-LEVEL` |
| Tile pins under the top's coupled timing | not measured | not measured | inputs within 240 ps, outputs within 200 ps | open |
| Coupled flat timing, setup SS / hold FF | not measured | not measured | at least 0.0 / +5.0 ps | open |
| Simulated coupled push, two victims a level | setup only, 1.2 top | not run | beside the router's at both levels | open |
| Tile setup SS / hold FF | +33.1 / +7.7 ps | +62.6 / +7.3 ps | at least +20.0 / +5.0 ps | sign-off goals |
| Top setup SS / hold FF | +34.6 / +11.9 ps | +30.4 / +12.3 ps | at least +30.0 / +8.0 ps | sign-off goals |
| Flat timing, setup SS / hold FF | +33.0 / +7.8 ps | not recorded | at least +10.0 / +5.0 ps | `make check-flat` |
| Tile utilization, routed | 63.16 % | 64.25 % | 62.00 to 63.48 % | `make check-utilization`; open |
| Tile power, workload at TT | 15.9 mW | 16.8 mW | at most 17.0 mW | sign-off goal `power_mw` |
| Top logic power, `power_mw - macro_power_mw` | 17.4 mW | 18.7 mW | at most 19.4 mW | sign-off goal `top_logic_power_mw` |
| Top placed cells, own | 23,189 | 24,686 | at most 27,000 | sign-off goal `placed_cells` |
| Hold buffers of the top | 737 | 1,716, over the bound; open | at most 1,160 | `make report-cells` |
| `axil_clk` less `clk` mean arrival, SS / FF | +29.0 / +29.3 ps | +37.3 / +29.6 ps | 0 to +41.6 ps at both | sign-off goals |
| Spares, tile and top | design cases met | tile met; top short at 1 of 21,211 cells (3 flops within 30 um, 4 needed) | design cases met | `make check-spares` |
| Engine power and workload energy, each SRAM counted once | 172.7 mW, 1,010.5 nJ | 180.7 mW, 1,057.1 nJ | recorded | sign-off goals |

The specification's targets, for both levels, with release 1.3's figures (run 14):

| Target | Required | Tile `sad_tile` | Top `callao_ime` | From |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps | setup +33.1 ps, hold +7.7 ps | setup +34.6 ps, hold +11.9 ps | sign-off `slack` |
| AXI4-Lite clock | 1,666 ps, from `clk`, 40 ps pin skew | | offset +27.5 ps at SS, +29.2 ps at FF, inside 0 to 41.6 ps | `make check-clock-balance` |
| Scan shift | 200 MHz, `scan_en` within 1.5 ns | shift setup +2,547.2 ps | shift setup +1,836.0 ps | sign-off `slack`, mode `shift` |
| Flat timing across the hierarchy | met at SS and FF | | setup +33.0 ps, hold +7.8 ps | `make check-flat` |
| Throughput | at most 185 cycles a block | | 160.09 cycles a block | bench `+test=workload` |
| Latency, last SRAM read to result | at most 17, same in every tile | | 11 cycles, 7 in every tile | `make check-latency` |
| Cells | tile 27,000, top 15,000 own | 26,099 synthesized | 16,039 synthesized | sign-off `size` |
| Die | at most 8,710 and 110,500 um2 | 89.424 x 92.880 um, 8,306 um2, release 1.0's | 391.824 x 270.000 um, 105,792 um2, release 1.1's | sign-off `goals`, `frozen` |
| Channels between tiles | at most 10 um | | 9.936 um | `make check-callao_ime` |
| SLVT share | at most 25 % a level | 10.0 % | 7.6 % | `make check-slvt-callao_ime` |
| Static IR drop | 3 % a rail (tile 1 %, top 2 %) | 0.16 % | `VDD` 1.11 % (estimate) | sign-off `ir`, bump feed points |
| Datapath flop fanout after placement | at most 20 | 0 flops over 20 | | `make check-sad_tile` |
| Scan chains | at most 500 flops, 250 on `axil_clk` | 12 of 447 to 478 | 11 of 481 to 486, 1 of 70 | `make check-scan-LEVEL` |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | M1-M6 | M1-M7, grid to M9 | sign-off `routing` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off `drc`, `lvs` |

## Status

Release 1.4 is not closed. Main (layout unchanged since commit 5552ef3)
builds its layout of both levels, and run 16 (`runs/16-release-1.4-record.rst`)
signed it off with `--record` on a clean checkout: SIGNOFF OPEN for `sad_tile` (the fault of its utilization check can't be shown, a pending row) and SIGNOFF FAIL for `callao_ime`, whose `faults` check fails because its SLVT, spare and coupling checks fail on the top itself, so their planted faults can't be shown; its `levels` check is open behind the tile, and its 10 goals pass. No release run of
1.4 has been made, and `make handoff` and `make readback` have not been run on it.

Release 1.3 is commit 01d9f9b. Run 15 (`runs/15-release-1.3.rst`) ran
`make signoff` with `--release` on a clean checkout of it beside the locked files,
with an empty build folder, and gave SIGNOFF PASS for `sad_tile` and `callao_ime`
at the release bars, with every figure equal to run 14's record (`--record` on
505a38c), every goal of release 1.3 met and every own check passing.
`make handoff`, `make readback` and `make readback-fault` then passed on that
checkout.

Done for release 1.4:

* The routed 1.3 tile was timed with the coupling report (-62.3 ps of coupled
  setup at SS, +2.6 ps of coupled hold at FF), and the victims of both levels were
  classed and their cause written down (specification, section 18.2).
* The repairs of both levels time with one named timer state, which each stage
  checks against the plain timer, and the tile's noise cures are off (section 18.1).
* Scan flops may be sized in layout, and the top's port buffers are BUFx4. Coupled
  setup went from -62.3 to +27.5 ps in the tile and from -160.3 to -20.1 ps at
  the top; coupled hold is +5.8 and +11.9 ps.
* `make check-coupling-LEVEL` is an own check of each level with a planted fault,
  in `make checks`, and in CI for the tile.
* The SPEF of each level keeps its couplings (integration notes, section 10).
* The design review lists X1 to X5 with what covers each.

Open for release 1.4, each also in `signoff/pending` where the sign-off sees it:

* Coupled setup at the top is -20.1 ps at SS on four ends, scan-in ports into tile
  scan pins over 48 um of M6. The top's coupling check fails, and its planted
  fault cannot be shown.
* The tile stands at 64.25 % routed, over the band's 63.48 %. Five attempts at the
  cause ended at 64.2 % (specification, section 18.5). `make check-utilization`
  fails, and its planted fault cannot be shown.
* Not done: the tile-pin figures under the top's coupled timing and coupled flat
  timing (review X1), the circuit simulation at FF of hold victims and at both
  levels (X4), a class table by unit in the check itself, a scripted ECO stage for
  the last coupled ends, the clock cost of a used spare flop with its wire counted,
  and the release run, hand-off and read-back of 1.4.
* The three fixes tried on the 1.2 top left no databases or records, and why
  spacing and the upper layers made coupled setup worse was not found.
* The top's SLVT share is 26.4 %, over the 25 % limit, and its hold buffers 1,716,
  over the 1,160 bound, both taken by the coupled repairs. `make check-slvt-callao_ime`
  fails, and its planted fault cannot be shown.
* The top's spare check misses the design case at one cell of 21,211 (3 spare
  flops within 30 um, 4 needed), a cell that repair moved after the spares stage.
  Its planted fault cannot be shown.
* Flat timing was not recorded for 1.4.
* The top's static coupled hold at FF (couplings left out) is -6.2 ps, against the
  router's +11.9 ps. Which is nearer is not settled without the simulation of X4.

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
  reports glitch peaks. A circuit simulation of two of the worst nets of the 1.2
  top (`make report-coupling-spice`) put the push that coupling adds at 0.6 to 0.7
  of the router's and 2.2 to 2.5 times the static bound's.
* A used spare flop far from the tile's only ungated leaf (up to 81.5 um in the
  `sad` region) needs that wire, which the clock costs of section 17.6 leave out.
* Of the hold buffers, the classification calls for far fewer than are placed; the
  rest come from the repairs' pessimism on the placement and global-route
  estimates.
* The largest class left at the top is the timing-driven placement's buffers
  (4,553 cells, 3.9 mW), none of which a placement or driver change was found to
  remove.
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
line `N passed, N failed`, and took 996 s on a clean clone of 40a3849 (13 passed,
JOBS=4, beside a sign-off run). The top's coupling check runs in `make signoff`
only, since CI does not route the top.

Each level is built by make, one target a stage, into `build/LEVEL/STAGE/`:

    make synth-sad_tile floorplan-sad_tile scan-sad_tile place-sad_tile
    make spares-sad_tile cts-sad_tile route-sad_tile finish-sad_tile gds-sad_tile views-sad_tile
    make synth-callao_ime floorplan-callao_ime scan-callao_ime place-callao_ime spares-callao_ime
    make cts-callao_ime route-callao_ime finish-callao_ime gds-callao_ime
    make bumps             # supply feed points of the top into its configuration
    make checks            # latency, reset, SLVT, scan shift, floorplan, utilization,
                           # flat timing, result counter, clock balance, spares, coupling
    make check-faults      # each of those checks on a planted fault, which it must fail
    make equivalence-LEVEL # placed netlist against the RTL
    make report-cells      # the top's cells and power by class
    make report-hold       # the top's hold buffers by class, with each class's need
    make report-spare-slack  # endpoints with less slack than one spare gate, by region
    make report-coupling   # the routed top's timing with the router's coupling-aware timer
    make check-coupling-LEVEL  # a routed level's coupled setup and hold against release 1.4's targets
    make signoff           # both levels to GDS, sign-off of the tile and the top, own checks
    make handoff           # GDS, LEF, Liberty, netlist, SPEF, SDC and spares of release 1.3 into build/handoff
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
