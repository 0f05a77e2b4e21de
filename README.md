# CALLAO-IME

CALLAO-IME is the weighted-reference integer motion search engine of a video
transcoding ASIC. For each 8x8 luma block it scores 2,048 integer positions (64
columns by 32 rows) against a raw and a weighted reference and returns the position
of least rate-constrained cost. It is built on ASAP7 at 1.2 GHz as one top level
(`callao_ime`) with eight identical hardened SAD tiles (`sad_tile`) and eight 256x64
SRAM macros. The chip holds four engines, one per 2160p50 stream.

<img src="doc/images/callao_ime_routed.png" width="480" alt="Routed top level">

The picture shows the routed top of run 07 on M3 to M7: the eight tiles in two rows
of four, the south row mirrored, and the spine between them, where the SRAMs stand
under the crossings on M7 (violet). It is drawn by `make picture`
(`flow/layout_picture.py`) from the top's GDS.

## Targets and results

The figures below come from run 07, one `make signoff` with `--record` on a clean
checkout of commit 919a2d5 (`runs/07-closure-signoff.rst`). The release run 08, on
commit a0bb180 with the same layout inputs, gave the same figures. Slack is at SS
for setup and at FF for hold, with extracted parasitics, 5 % OCV and the
specification's uncertainty.

| Target | Required | Tile `sad_tile` | Top `callao_ime` | From |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps | setup +30.5 ps, hold +8.4 ps | setup +4.8 ps, hold +10.1 ps | sign-off `slack` |
| AXI4-Lite clock | 1,666 ps, from `clk`, 40 ps pin skew | | setup +9.2 ps, hold +90.0 ps between the clocks | sign-off `slack` |
| Scan shift | 200 MHz, `scan_en` within 1.5 ns | `scan_en` setup +2,417.6 ps at the worse level | | sign-off `slack`, mode `shift` |
| Flat timing across the hierarchy | met at SS and FF | | setup +6.6 ps, hold +8.4 ps | `make check-flat` |
| Throughput | at most 185 cycles a block | | 160.09 cycles a block | bench `+test=workload` |
| Latency, last SRAM read to result | at most 17, same in every tile | | 11 cycles, 7 in every tile | `make check-latency` |
| Cells | tile 27,000, top 15,000 own | 26,099 synthesized | 16,012 synthesized, 224,657 in all levels | sign-off `size` |
| Tile utilization | 62 % | 62.74 % (band 62.0 to 63.48 %) | | `make check-utilization` |
| Die | at most 8,710 and 110,500 um2 | 89.424 x 92.880 um, 8,306 um2 | 391.824 x 270.000 um, 105,792 um2 | sign-off `goals` |
| Channels between tiles | at most 10 um | | 9.936 um | `make check-callao_ime` |
| SLVT share | at most 25 % a level | 10.9 % | 17.2 % | `make check-slvt-LEVEL` |
| Static IR drop | 3 % a rail (tile 1 %, top 2 %) | 0.16 % | `VDD` 1.13 %, `VSS` 1.09 % (estimate) | sign-off `ir`, bump feed points |
| Datapath flop fanout after placement | at most 20 | 0 flops over 20 | | `make check-sad_tile` |
| Scan chains | at most 500 flops, 250 on `axil_clk` | 12 of 452 to 477 | 11 of 475 to 485, 1 of 70 | `make check-scan-LEVEL` |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | M1-M6 | M1-M7, grid to M9 | sign-off `routing` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off `drc`, `lvs` |

## Status

Release 1.0 is commit a0bb180, tagged `v1.0`. Run 08 (`runs/08-release-1.0.rst`)
ran `make signoff` with `--release` on a clean checkout of it and gave SIGNOFF PASS
at both levels at the release bars, with every own check passing and every figure
equal to run 07's record. `make handoff` and `make readback` then ran on that
checkout. The RTL has been frozen since run 06. `signoff/pending` holds no rows.

Run 07 gave SIGNOFF PASS at both levels, and every own check passed.

Closed since run 06:

* The tile is sized again from its synthesized area at 7 % growth, to
  89.424 x 92.880 um, and the routed tile reads 62.74 %, inside the band of
  `make check-utilization` (specification, section 10.1). Run 06's tile read
  61.08 % and failed that check.
* The tile's scan chains are ordered behind the clock tree, and its inputs are
  held to their real least delay, which took the tile from 2,222 hold buffers
  (run 06) to 655 (run 07).
* The top's sign-off feeds each rail at points under 16 um bump pads every
  50.4 um, written by `make bumps`, in place of every M9 pin shape.
* `scan_en` is timed in the shift mode at both levels, and the hand-off SDC files
  are written by the timer per mode and corner and read back by `make readback`.
* The testbench judges the stop and resume edges of the stream and AXI4-Lite
  ports at every reset edge, and runs `resets` and `reset_phase` from a random
  start under two seeds each. Every own check and both deliberate test bugs are
  `[[fault]]` entries that each whole sign-off run shows failing.

Open items and known weaknesses:

* `fakeram_256x64` has a typical timing view only, which stands in at every
  corner with a 10 % derate, so every path through an SRAM and the SRAM power
  (4 mW each, also in the IR drop) are estimates.
* ASAP7 has no LVS deck, so LVS traces the GDS's metal to the cells' pins and
  extracts no device, and the DRC deck judges a sample of windows.
* One mutant survives at each level, and two control mutants in the tile. The
  first two are argued harmless in the specification, section 12.4, and the
  equivalence tool gave no answer on them within 3,600 s. The two control
  survivors are within the check's bar and have not been analysed.
* The testbench checks cost bits 19 to 16 at the result port, not at each tile's
  `best_cost`, because the sign-off fails a bench that binds into the design.
  Section 12.4 lists this and the testbench's other known weaknesses.
* The sign-off's comparison of each routed netlist with the RTL rests on 20,000
  random cycles at 19 of 16,889 compare points in the tile and 34 of 21,689 at
  the top, and proves the rest.
* The top's setup margin is 4.8 ps at SS, the smallest of run 07. Its global
  route left 206 gcell edges over capacity, which detailed routing cleared with
  no violation.
* The sign-off command refuses `--release` together with `--record`, so the
  record and the release are runs of their own. Run 07's checkout stood apart
  from the locked copy, so its lock check compared nothing.
* The locked `cells` settings (tile 54,000, top 30,000) are twice the
  requirements' estimates (27,000 and 15,000). No check fails on this, so no
  pending row is listed.
* Chip integration must keep the skew between the `clk` and `axil_clk` pins
  within 40 ps and place bumps of at least 16 um at most 50.4 um apart on each
  rail (`doc/integration.rst`, sections 1 and 2).

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test, checks that the
generated cases are current, runs the sign-off command's lock, design and bench
checks on both levels with coverage and mutants on the top, takes the tile through
global placement, holds it to the floorplan and scan targets, proves the placed
netlist equal to the RTL, and runs the early sign-off on both levels. It ends with a
line `N passed, N failed`.

Each level is built by make, one target a stage, into `build/LEVEL/STAGE/`:

    make synth-sad_tile floorplan-sad_tile scan-sad_tile place-sad_tile
    make cts-sad_tile route-sad_tile finish-sad_tile gds-sad_tile views-sad_tile
    make synth-callao_ime floorplan-callao_ime scan-callao_ime place-callao_ime
    make bumps             # supply feed points of the top into its sign-off configuration
    make checks            # latency, reset, SLVT, scan shift, floorplan, utilization, flat timing
    make check-faults      # each of those checks on a planted fault, which it must fail
    make equivalence-LEVEL # placed netlist against the RTL
    make signoff           # both levels to GDS, sign-off of each, own checks
    make handoff           # GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff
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
| `rtl/` | SystemVerilog of both levels |
| `tb/` | self-checking top-level testbench, cell models for own simulations |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl stage scripts, settings by level and stage, floorplans, grids, pictures |
| `tools/` | synthesis script, tool commands, hooks and tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table and run records |
