===================================
01 Tile synthesis and stage sizing
===================================

The first synthesis of ``sad_tile`` at SS (LVT, RVT and SLVT, 833 ps, 5 % derate)
followed the planned pipeline, with T1 holding 256 registered absolute differences.
It met the clock but had 5,990 flops and 64 flops driving more than 20 loads (lambda
47, vertical code length 42, first-row flag 66).

Three changes were made in the RTL. T1 now registers the first two compressor levels
of each sum instead of the eight differences, which balances T1 and T2 and removes
about 650 flops. Each absolute difference is formed as a partial difference plus a
weight-one correction that enters a free carry slot of the tree, so no difference
needs an incrementer. The parameter registers were copied until no flop drives more
than 13 loads.

The table gives the trial netlists in order.

===============================================  ======  =====  ========  ============
Step                                             Cells   Flops  Area um2  Flops > 20
===============================================  ======  =====  ========  ============
Planned pipeline                                 28,332  5,990  4,426.4   64
Compressor levels 1 and 2 in T1, more copies     28,941  5,346  4,346.4   0
Constant register bits removed                   28,905  5,290  4,286.6   0
Difference with correction in the carry slots    25,802  5,546  4,160.5   0
Final, 16 candidates                             25,649  5,614  4,171.7   0
Final, 12 candidates                             19,753  4,479  3,226.3   0
===============================================  ======  =====  ========  ============

``CANDIDATES`` stays at 16. The tile is 26,099 cells in the flow's own synthesis
(``make synth-sad_tile``), close to the planned 27,000, and 12 candidates would leave
it at 73 % of the plan. The 5,614 flops fit 12 scan chains of at most 468 flops. The
same RTL met 750, 700 and 600 ps in trial runs by the synthesis timing estimate, at
26,519, 28,378 and 32,091 cells, so the 833 ps netlist has margin that synthesis
spends on area.

Not checked here: timing with placed wires (see run 02).
