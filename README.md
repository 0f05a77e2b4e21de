# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of release 1.1 (run 09) on M3 to M7: the eight
tiles in two rows of four, the south row mirrored, and the spine between them, where
the SRAMs stand under the crossings on M7 (violet). It is drawn by `make picture`
(`flow/layout_picture.py`) from the top's GDS.

## Releases

| Release | Built from | Runs | Content |
|---|---|---|---|
| 1.0 | 3d0ba9f (first signed off at a0bb180) | 07 (record), 08 (release), 10 | the engine as specified |
| 1.1 | 3d0ba9f | 09 (record), 10 (release) | 1.0 with the RESULTS register (0x0C), an ECO on the routed 1.0 top |
| 1.2 | main, in progress | | release 1.1's function in a new layout of the top, with its power and area recovered and its two clock trees balanced |

The repository carries no release tags; each release is named by its commit and run
records. Releases 1.0 and 1.1 are built from a checkout of commit 3d0ba9f, which
holds release 1.0's RTL in `rtl/` and release 1.1's change in `eco/`:
`make gds-callao_ime` gives the 1.0 top, `make gds-callao_ime_eco1` the 1.1 top
from it, `make signoff` signs off the tile and both tops, and `make handoff`
(1.1) or `make handoff HANDOFF_RELEASE=1.0` collects the views. Run 10 did this.

On main, release 1.1's change is folded into the sources: `rtl/` is release 1.1's
RTL, text for text, with `rtl/ime_result_count.sv`, and `tb/` is release 1.1's
testbench. The ECO stage and its configuration have left main. The testbench keeps
twelve runs, the most that the sign-off takes, so `+test=results` keeps the place
of the second seed of `+test=resets`. Main builds the tile and the 1.2 top.

## Targets and results

Main's layout has not been signed off since the fold, so the figures below are still
release 1.1's, from run 09, one `make signoff` with
`--record` on a clean checkout of commit f5f8abb (`runs/09-release-1.1-record.rst`).
The tile is release 1.0's, and the top is the ECO top (`callao_ime-eco1`). Slack is
at SS for setup and at FF for hold, with extracted parasitics, 5 % OCV and the
specification's uncertainty. The release run 10, on commit 3d0ba9f, gave the same
figures. Release 1.0's figures are in run record 07.

| Target | Required | Tile `sad_tile` | Top `callao_ime`, release 1.1 | From |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps | setup +30.5 ps, hold +8.4 ps | setup +3.3 ps, hold +10.1 ps (1.0: +4.8, +10.1) | sign-off `slack` |
| AXI4-Lite clock | 1,666 ps, from `clk`, 40 ps pin skew | | setup +6.3 ps, hold +90.3 ps between the clocks | `make report-crossings` |
| Scan shift | 200 MHz, `scan_en` within 1.5 ns | shift setup +2,671.7 ps | shift setup +1,624.0 ps | sign-off `slack`, mode `shift` |
| Flat timing across the hierarchy | met at SS and FF | | setup +6.4 ps, hold +8.4 ps | `make check-flat-eco1` |
| Throughput | at most 185 cycles a block | | 160.09 cycles a block | bench `+test=workload` |
| Latency, last SRAM read to result | at most 17, same in every tile | | 11 cycles, 7 in every tile | `make check-latency-eco1` |
| Cells | tile 27,000, top 15,000 own | 26,099 synthesized | 16,522 synthesized (patched RTL), 1.0 top plus 113 placed by the ECO | sign-off `size`, `frozen` |
| ECO | at most 400 cells added, no 1.0 cell moved or removed | | 113 added, 0 resized, 0 moved, 0 removed, 316 nets rerouted | sign-off `frozen`, `goals` |
| Tile utilization | 62 % | 62.74 % (band 62.0 to 63.48 %) | | `make check-utilization` |
| Die | at most 8,710 and 110,500 um2 | 89.424 x 92.880 um, 8,306 um2 | 391.824 x 270.000 um, 105,792 um2 | sign-off `goals` |
| Channels between tiles | at most 10 um | | 9.936 um | `make check-floorplan-eco1` |
| SLVT share | at most 25 % a level | 10.9 % | 17.2 % | `make check-slvt-eco1` |
| Static IR drop | 3 % a rail (tile 1 %, top 2 %) | 0.16 % | `VDD` 1.13 % (estimate) | sign-off `ir`, bump feed points |
| Datapath flop fanout after placement | at most 20 | 0 flops over 20 | | `make check-sad_tile` |
| Scan chains | at most 500 flops, 250 on `axil_clk` | 12 of 452 to 477 | 11 of 475 to 491, 1 of 70 | `make check-scan-eco1` |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | M1-M6 | M1-M7, grid to M9 | sign-off `routing` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off `drc`, `lvs` |

## Status

Release 1.1 is commit 3d0ba9f. Run 10 (`runs/10-release-1.1.rst`) ran `make signoff`
with `--release` on a clean checkout of it beside the locked files and gave SIGNOFF
PASS for `sad_tile`, `callao_ime` (release 1.0) and `callao_ime-eco1` (release 1.1)
at the release bars, with every figure equal to run 09's record and every own check
passing on both tops. `make handoff`, `make readback` (typical corner included) and
`make readback-fault` then passed on that checkout, after the read-back's loop was
mended in commit ae98015. Later commits change documents, the read-back loop and the
crossing report only. `signoff/pending` holds no rows.

Closed in release 1.1:

* RESULTS (0x0C) counts result transfers, specified in the interface document
  (section 4.3) with every reset edge, and made as an ECO that adds 113 cells to
  the routed 1.0 top without moving, resizing or removing any 1.0 cell
  (`flow/callao_ime_eco1/eco.tcl`, specification section 15).
* The review of the change (design review, E1 to E5) is covered by
  `+test=results`, three planted bench faults and `make check-result-count`.
* The tile's control mutant 93 is killed by `+test=short_resets`; 104 is analysed
  and argued invisible at the top's ports (specification, section 12.4).
* The typical-corner hand-off constraints are read back by `make readback`.
* Releases are named by commit and run record; no tag is claimed.

Open items and known weaknesses:

* The `axil_clk` registers are reached about 290 ps before the `clk` registers at
  SS. The paths from the configuration registers into the core carry 456 hold
  buffers for it and keep +6.3 ps of setup (+9.2 ps in 1.0). Balancing the trees
  would change the frozen top's clock tree and is left for its next layout
  (specification, section 15.5).
* The ECO cost the 1.0 paths 1.0 to 2.9 ps of setup, because rerouted nets pass
  beside them. The top's margin is +3.3 ps at SS.
* `fakeram_256x64` has a typical timing view only, which stands in at every
  corner with a 10 % derate, so every path through an SRAM and the SRAM power
  (4 mW each, also in the IR drop) are estimates.
* ASAP7 has no LVS deck, so LVS traces the GDS's metal to the cells' pins and
  extracts no device, and the DRC deck judges a sample of windows.
* One mutant survives at each level (argued harmless in the specification,
  section 12.4; the equivalence tool gave no answer on them within 3,600 s), and
  tile control mutant 104, which no input at the top's ports can show.
* The testbench checks cost bits 19 to 16 at the result port, not at each tile's
  `best_cost`, because the sign-off fails a bench that binds into the design. The
  ECO's bench was not run on the ECO netlists; the sign-off proves them equal to
  the patched RTL.
* The sign-off's comparison of each routed netlist with the RTL rests on 20,000
  random cycles at 19 of 16,889 compare points in the tile and 35 of 21,737 at the
  ECO top (34 at the 1.0 top), and proves the rest.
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
checks on both levels with coverage and mutants on the top, makes the patched
sources of release 1.1 and runs the lock, design and bench checks of the ECO, takes
the tile through global placement, holds it to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on both
levels. It ends with a line `N passed, N failed`, and took 681 s on a clean clone
(JOBS=6). CI leaves out the ECO's layout, equivalence and own checks, which need
the routed 1.0 top; `make signoff` runs them.

Each level is built by make, one target a stage, into `build/LEVEL/STAGE/`:

    make synth-sad_tile floorplan-sad_tile scan-sad_tile place-sad_tile
    make cts-sad_tile route-sad_tile finish-sad_tile gds-sad_tile views-sad_tile
    make synth-callao_ime floorplan-callao_ime scan-callao_ime place-callao_ime
    make eco-src           # release 1.1: eco/ applied to a copy of rtl/ and tb/
    make gds-callao_ime_eco1 # release 1.1: ECO stage on the routed 1.0 top, then GDS
    make bumps             # supply feed points of the top into both top configurations
    make checks            # latency, reset, SLVT, scan shift, floorplan, utilization, flat timing
    make checks-eco1       # the same on the patched RTL and the ECO top, and the counter alone
    make check-faults      # each of those checks on a planted fault, which it must fail
    make equivalence-LEVEL # placed netlist against the RTL
    make report-crossings  # clock arrivals and hold buffers between clk and axil_clk
    make signoff           # every level to GDS, sign-off of the tile and both tops, own checks
    make handoff           # GDS, LEF, Liberty, netlist, SPEF and SDC of release 1.1 into build/handoff
    make readback          # the hand-off folder timed and compared as chip integration reads it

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
| `rtl/` | SystemVerilog of both levels, release 1.0 |
| `eco/` | release 1.1: the RTL and testbench patches, the new counter module, its simulation and the ECO's design file |
| `tb/` | self-checking top-level testbench, cell models for own simulations |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl stage scripts, settings by level and stage, floorplans, grids, pictures, the release 1.1 ECO stage |
| `tools/` | synthesis script, tool commands, hooks and tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table and run records |
