# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of release 1.2 (run 11) on M3 to M7: the eight
tiles in two rows of four, the south row mirrored, and the spine between them, where
the SRAMs stand under the crossings on M7 (violet). It is drawn by `make picture`
(`flow/layout_picture.py`) from the top's GDS.

## Releases

| Release | Built from | Runs | Content |
|---|---|---|---|
| 1.0 | 3d0ba9f (first signed off at a0bb180) | 07 (record), 08 (release), 10 | the engine as specified |
| 1.1 | 3d0ba9f | 09 (record), 10 (release) | 1.0 with the RESULTS register (0x0C), an ECO on the routed 1.0 top |
| 1.2 | 7bffb24 | 11 (record), 12 (release) | 1.1's function in a new layout of the top: fewer cells, less power, balanced clock trees |

The repository carries no release tags; each release is named by the commit that
builds it and its run records. Releases 1.0 and 1.1 are built from a checkout of
commit 3d0ba9f, which holds release 1.0's RTL in `rtl/` and release 1.1's change in
`eco/`: there `make gds-callao_ime` gives the 1.0 top, `make gds-callao_ime_eco1`
the 1.1 top from it, `make signoff` signs off the tile and both tops, and
`make handoff` (1.1) or `make handoff HANDOFF_RELEASE=1.0` collects the views, as
run 10 did.

On main, release 1.1's change is folded into the sources: `rtl/` is release 1.1's
RTL, text for text, with `rtl/ime_result_count.sv`, and `tb/` is release 1.1's
testbench. The ECO stage and its configuration have left main. The testbench keeps
twelve runs, the most that the sign-off takes, so `+test=results` keeps the place
of the second seed of `+test=resets`. Main builds the tile (release 1.0's,
unchanged) and the 1.2 top.

Release 1.2 moves the AXI4-Lite timing at the pins: the `axil_clk` registers are
now reached 339 ps later at SS and 219 ps later at FF than in release 1.1, so
every AXI4-Lite input is sampled and every output launched that much later
(`doc/integration.rst`, section 2.1).

## Targets and results

The figures below are release 1.2's, from run 11, one `make signoff` with
`--record` on a clean checkout of commit 61ef495 (`runs/11-release-1.2-record.rst`),
which the release run 12 (`runs/12-release-1.2.rst`) on commit 7bffb24 repeated
exactly. The tile is release
1.0's. Slack is at SS for setup and at FF for hold, with extracted parasitics, 5 %
OCV and the specification's uncertainty. Release 1.1's figures are in run record
09, release 1.0's in run record 07.

The targets of release 1.2 (specification, section 16), each against release 1.1:

| Target | Release 1.1 (run 09) | Release 1.2 (run 11) | Bound | From |
|---|---|---|---|---|
| Top logic power, `power_mw - macro_power_mw`, TT | 21.5 mW | 17.4 mW | at most 19.4 mW | sign-off goal `top_logic_power_mw` |
| Top placed cells, own | 37,712 | 22,909 | at most 31,000 | sign-off goal `placed_cells` |
| Hold buffers of the top | 2,923 | 1,054 (251 called for) | at most 1,460 | `make report-hold` |
| `axil_clk` registers' mean arrival less `clk`'s, SS | -273.6 ps | +18.5 ps | 0 to +41.6 ps | sign-off goal `axil_clk_offset_ss_ps`, `make check-clock-balance` |
| The same at FF | -165.9 ps | +27.2 ps | 0 to +41.6 ps | sign-off goal `axil_clk_offset_ff_ps` |
| Top setup at SS / hold at FF | +3.3 / +10.1 ps | +43.4 / +15.1 ps | at least +4.8 / +8.0 ps | sign-off goals |
| Engine power, each SRAM counted once | 179.6 mW | 175.3 mW | recorded | sign-off goal `engine_power_mw` |
| Workload energy, each SRAM counted once | about 1,047 nJ | 1,026 nJ | recorded | sign-off goal `engine_energy_nj` |

The specification's targets, for both levels:

| Target | Required | Tile `sad_tile` | Top `callao_ime`, release 1.2 | From |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps | setup +30.5 ps, hold +8.4 ps | setup +43.4 ps, hold +15.1 ps | sign-off `slack` |
| AXI4-Lite clock | 1,666 ps, from `clk`, 40 ps pin skew | | setup +87.1 ps, hold +47.6 ps between the clocks | `make check-clock-balance` |
| Scan shift | 200 MHz, `scan_en` within 1.5 ns | shift setup +2,671.7 ps | shift setup +1,794.3 ps | sign-off `slack`, mode `shift` |
| Flat timing across the hierarchy | met at SS and FF | | setup +20.4 ps, hold +8.4 ps | `make check-flat` |
| Throughput | at most 185 cycles a block | | 160.09 cycles a block | bench `+test=workload` |
| Latency, last SRAM read to result | at most 17, same in every tile | | 11 cycles, 7 in every tile | `make check-latency` |
| Cells | tile 27,000, top 15,000 own | 26,099 synthesized | 16,522 synthesized | sign-off `size` |
| Tile utilization | 62 % | 62.74 % (band 62.0 to 63.48 %) | | `make check-utilization` |
| Die | at most 8,710 and 110,500 um2 | 89.424 x 92.880 um, 8,306 um2 | 391.824 x 270.000 um, 105,792 um2, release 1.1's outline, pins and macro places | sign-off `goals`, `frozen` |
| Channels between tiles | at most 10 um | | 9.936 um | `make check-callao_ime` |
| SLVT share | at most 25 % a level | 10.9 % | 9.7 % | `make check-slvt-callao_ime` |
| Static IR drop | 3 % a rail (tile 1 %, top 2 %) | 0.16 % | `VDD` 1.13 % (estimate) | sign-off `ir`, bump feed points |
| Datapath flop fanout after placement | at most 20 | 0 flops over 20 | | `make check-sad_tile` |
| Scan chains | at most 500 flops, 250 on `axil_clk` | 12 of 452 to 477 | 11 of 481 to 486, 1 of 70 | `make check-scan-callao_ime` |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | M1-M6 | M1-M7, grid to M9 | sign-off `routing` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off `drc`, `lvs` |

## Status

Release 1.2 is commit 7bffb24. Run 12 (`runs/12-release-1.2.rst`) ran
`make signoff` with `--release` on a clean checkout of it beside the locked files
and gave SIGNOFF PASS for `sad_tile` and `callao_ime` at the release bars, with
every figure equal to run 11's record (`--record` on 61ef495), all ten goals of
release 1.2 met and every own check passing. `make handoff`, `make readback` and
`make readback-fault` then passed on that checkout. Later commits change documents
and run records only. `signoff/pending` holds no rows.

Closed in release 1.2:

* Release 1.1 is folded into `rtl/` and `tb/`, which the lock now holds; the ECO
  leaves main, and releases 1.0 and 1.1 are built from commit 3d0ba9f.
* The top's cells and power are classed (`make report-cells`, `make report-hold`)
  on release 1.1 and on 1.2, and each class was fixed at its cause: the router's
  crosstalk cures are off (10,914 buffers in 1.1), the broadcast and result nets are
  planned from the wire's RC (`flow/callao_ime/broadcast.tcl`), scan chains keep
  each clock gate's flops together, and the SRAMs are clocked ahead of their
  registers (specification, section 16).
* The two clock trees are balanced at SS and FF by a delay at the `axil_clk` root,
  checked by `make check-clock-balance` with a planted fault, and the AXI4-Lite
  timing change is published in the integration notes (section 2.1).
* The die, rows, pins, pin order and tile and SRAM places are proved release 1.1's
  by the sign-off's `frozen` check against `signoff/start/callao_ime_1.1.def`,
  which `make outline-1.1` cuts from release 1.1's routed top.
* Engine power and energy are recorded with each SRAM counted once, and release
  1.1's figures are corrected in the integration notes (section 1.2).
* The review of the plan (design review, P1 to P5) is covered as
  `doc/design_review.rst` lists.

Open items and known weaknesses:

* Of the 1,054 hold buffers, the classification calls for 251; the rest come from
  the repairs' pessimism on the placement and global-route estimates.
* The largest class left is the timing-driven placement's buffers (4,510 cells,
  3.8 mW), trees of one or two cells on 1,896 nets and 435 in the `scan_en` tree,
  none of which a placement or driver change was found to remove.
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
and scan targets, proves the placed netlist equal to the RTL, and runs the early
sign-off on both levels. It ends with a line `N passed, N failed`, and took 914 s
on a clean clone of 7bffb24 (JOBS=4, beside a sign-off run).

Each level is built by make, one target a stage, into `build/LEVEL/STAGE/`:

    make synth-sad_tile floorplan-sad_tile scan-sad_tile place-sad_tile
    make cts-sad_tile route-sad_tile finish-sad_tile gds-sad_tile views-sad_tile
    make synth-callao_ime floorplan-callao_ime scan-callao_ime place-callao_ime
    make cts-callao_ime route-callao_ime finish-callao_ime gds-callao_ime
    make bumps             # supply feed points of the top into its configuration
    make checks            # latency, reset, SLVT, scan shift, floorplan, utilization,
                           # flat timing, result counter, clock balance
    make check-faults      # each of those checks on a planted fault, which it must fail
    make equivalence-LEVEL # placed netlist against the RTL
    make report-cells      # the top's cells and power by class
    make report-hold       # the top's hold buffers by class, with each class's need
    make signoff           # both levels to GDS, sign-off of the tile and the top, own checks
    make handoff           # GDS, LEF, Liberty, netlist, SPEF and SDC of release 1.2 into build/handoff
    make readback          # the hand-off folder timed and compared as chip integration reads it
    make outline-1.1 OUTLINE_FROM=...  # the frozen start, from release 1.1's routed top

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
| `signoff/` | sign-off configuration, locked limits, open items (`pending`), the frozen start of release 1.1 |
| `runs/` | run table and run records |
