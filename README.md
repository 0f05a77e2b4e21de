# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of release 1.4's layout (run 18) on M3 to M7: the eight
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
| 1.4 (not signed off) | c0127a2 (fafcc85 with run 18's record) | 16, 17, 18 (record), 19 (release) | 1.3's function and spares in a layout of both levels whose repairs time with coupling |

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
with the router's coupling-aware timer, layout may size the scan flops, the top's
port buffers are BUFx4, and a routed recovery stage takes back the repair cells that
the routed levels do not need (specification, section 18). `make check-coupling-LEVEL`
holds each routed level to coupled setup of at least 0.0 ps at SS and coupled hold
of at least +5.0 ps at FF. The sign-off itself times no crosstalk.

## Targets and results

The figures below are release 1.4's layout, from run 18, one `make signoff` with
`--record` on a clean checkout of commit c0127a2 beside the locked files, with an
empty build folder (`runs/18-release-1.4-record.rst`). Run 19 is the release run of the same layout. Slack is
at SS for setup and at FF for hold, with extracted parasitics, 5 % OCV and the
specification's uncertainty. Coupled figures are the router's coupling-aware timing
(`make check-coupling-LEVEL`). Release 1.3's figures are in run records 14 and 15,
release 1.2's in 11 and 12, release 1.1's in 09, release 1.0's in 07.

The targets of release 1.4 (specification, section 18), each against release 1.3
and run 16:

| Target | Release 1.3 (run 14) | Run 16 | Release 1.4 (run 18) | Bound | From |
|---|---|---|---|---|---|
| Coupled setup SS, tile / top | -62.3 / -160.3 ps | +27.5 / -20.1 ps | +12.2 / -8.9 ps (top: 3 scan-in ends and 1 `u_merge` end) | at least 0.0 ps | `make check-coupling-LEVEL`; top open |
| Coupled hold FF, tile / top | +2.6 / +10.3 ps | +5.8 / +11.9 ps | +6.2 / +6.3 ps; top static +6.4 ps | at least +5.0 ps | `make check-coupling-LEVEL` |
| Tile pins under the top's coupled timing | not measured | not measured | inputs 603.9 (379.5 plain) ps, outputs 574.3 (508.1 plain) ps, least 25.1 ps | inputs within 240 ps, outputs within 200 ps, least 20 ps | `make check-coupling-callao_ime`; open |
| Coupled flat timing, setup SS / hold FF | not measured | not measured | -48.4 / -3.8 ps (scan links) | at least 0.0 / +5.0 ps | `make check-flat-coupled`; open |
| Simulated coupled push, two victims a level and edge | setup only, 1.2 top | not run | run on run 16's layouts (specification, section 18.7) | beside the router's at both levels | `make report-coupling-spice` |
| Tile setup SS / hold FF | +33.1 / +7.7 ps | +62.6 / +7.3 ps | +42.9 / +7.1 ps | at least +20.0 / +5.0 ps | sign-off goals |
| Top setup SS / hold FF | +34.6 / +11.9 ps | +30.4 / +12.3 ps | +44.9 / +9.0 ps | at least +30.0 / +8.0 ps | sign-off goals |
| Flat timing, setup SS / hold FF | +33.0 / +7.8 ps | +42.5 / +7.3 ps | +42.9 / +7.1 ps | at least +10.0 / +5.0 ps | `make check-flat` |
| SLVT share, tile / top | 10.0 / 7.6 % | 14.9 / 26.4 % | 8.7 / 8.4 % | at most 25 % each | `make check-slvt-LEVEL` |
| Tile utilization, routed | 63.16 % | 64.25 % | 63.04 % | 62.00 to 63.48 % | `make check-utilization` |
| Tile power, workload at TT | 15.9 mW | 16.8 mW | 16.0 mW | at most 17.0 mW | sign-off goal `power_mw` |
| Top logic power, `power_mw - macro_power_mw` | 17.4 mW | 18.7 mW | 18.3 mW | at most 19.4 mW | sign-off goal `top_logic_power_mw` |
| Top placed cells, own | 23,189 | 24,686 | 23,118 | at most 27,000 | sign-off goal `placed_cells` |
| Hold buffers of the top | 737 | 1,716 | 641 | at most 1,160 | `make report-cells` |
| `axil_clk` less `clk` mean arrival, SS / FF | +29.0 / +29.3 ps | +37.3 / +29.6 ps | +33.2 / +33.4 ps | 0 to +41.6 ps at both | sign-off goals |
| Spares, tile and top | design cases met | tile met, top short at 1 cell | both met | design cases met | `make check-spares` |
| Engine power and workload energy, each SRAM counted once | 172.7 mW, 1,010.5 nJ | 180.7 mW, 1,057.1 nJ | 174.6 mW, 1,021.5 nJ | recorded | sign-off goals |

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

Release 1.4 is not signed off. Main builds its layout of both levels, and run 18
(`runs/18-release-1.4-record.rst`) signed it off with `--record` on a clean checkout
of commit c0127a2: SIGNOFF PASS for `sad_tile`, and SIGNOFF OPEN for `callao_ime`.
Its `faults` check is open only because the top's coupling check fails on the top
itself, so its planted fault cannot be shown (a pending row). `make handoff`,
`make readback` and `make readback-fault` then passed on that checkout. Run 17, the
first record of this layout, failed the top's flat hold at FF (1.7 ps), which commit
c0127a2 mended. Run 19 (`runs/19-release-1.4.rst`), `make signoff` with `--release` on a clean
checkout of fafcc85, gave SIGNOFF PASS for `sad_tile` and SIGNOFF FAIL for
`callao_ime`, whose `faults` check fails on the same item, since a release takes no
pending row; its `record` check found every figure equal to run 18's. A first
release start on c0127a2 was stopped, since that commit's `runs/signoff.csv` still
held run 16's record.

Closed for release 1.4:

* The repairs of both levels time with one named timer state, which each stage
  checks against the plain timer, and the noise cures are off (specification,
  section 18.1). Layout may size the scan flops, and the top's port buffers are
  BUFx4.
* A routed recovery stage in both levels takes out the hold buffers that routed
  ends do not need, makes the tile's cells smaller where coupled slack allows, swaps
  SLVT cells back to LVT where both timer states allow, closes the top's hold with
  the couplings left out, and repairs the last ends (section 18.3). Hold repair pads
  only the ends that miss its margin, and the tile's may take the kit's delay cells.
* Coupled setup went from -62.3 to +12.2 ps in the tile; coupled hold is
  +6.2 ps in the tile and +6.3 ps at the top (+6.4 ps with the
  couplings left out).
* The top's SLVT share is 8.4 % (26.4 % in run 16), its hold buffers 641 (1,716),
  and the tile is back in its utilization band at 63.04 % (64.25 %).
* The top's clock tree stage repairs without moving cells, and both levels meet
  their spare design cases.
* `make check-coupling-LEVEL` is an own check of each level with a planted fault.
  At the top it also gives every tile pin against its budget, with a table of the
  failing ends by unit and net class, and judges hold on the static bound too.
  `make check-flat-coupled` times the flat design with both levels' coupled
  parasitics.
* `make report-coupling-spice` simulates two victims of each level at FF (hold,
  neighbours switching the same way) and at SS (setup); in the tile the router's
  hold figure holds, and at the top the static one (section 18.7, on run 16's
  layouts; not run again on run 18's).
* `make report-spare-clock` gives the clock cost of a used spare flop with its wire
  counted (section 17.6).
* The SPEF of each level keeps its couplings (integration notes, section 10).

Open for release 1.4, each also in `signoff/pending` where the sign-off sees it:

* Coupled setup at the top is -8.9 ps at SS on three scan-in ends (and -0.1 ps on
  one `u_merge` end), scan-in ports into tile scan pins over 180 um of spine, where the tile pads each chain's
  first flop for its 0 ps least input delay. Three attempts (double width and
  spacing, a repeater at the tile's pin, a 20 ps least delay, which the tile's
  locked limits refuse) did not close it (section 18.3).
* The tile-pin budgets of specification section 10.6 are missed at the top even in
  plain timing (inputs 379.5 ps against 240 ps, outputs 508.1 ps
  against 200 ps). The split of the period between the levels is open, so the
  top's coupling check fails and its planted fault cannot be shown.
* Coupled flat timing fails: -48.4 ps of setup at SS (tile flops to `scan_out`
  ports, and -19.5 ps inside the tiles, against +12.2 ps in the tile's own coupled
  timing) and -3.8 ps of hold at FF (`scan_in` ports into the top's chain flops).
  The tile's views are plain, so the top's coupled timing does not see the push on
  a tile's part of a path (review X1). The plain flat timing passes (+42.9 /
  +7.1 ps).
* Records of the three fixes tried on the 1.2 top were not kept. Double spacing was
  judged again on the tile's fan-out nets and made coupled setup worse (section
  18.3), which is the likely cause.
* The simulation's quiet decks of the top's hold victims read 28 to 40 % slower
  than the timer, beyond the report's own 20 % check, so that case of
  `make report-coupling-spice` fails; the hold verdict rests on a far larger push.
* Glitch noise is not analysed; the simulation saw one on a port net.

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
line `N passed, N failed`, and took 1,505 s on a clean clone of 82ea033 (13 passed,
0 failed, JOBS=3, beside a sign-off run, of which 833 s for the top's mutants). The top's coupling check runs in `make signoff`
only, since CI does not route the top.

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
