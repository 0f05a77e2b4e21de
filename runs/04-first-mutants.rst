=====================
04 First mutant run
=====================

The sign-off mutant check ran on the first bench that passed
(``signoff run signoff/callao_ime.toml --only coverage,mutants``). Coverage passed.
Mutants caught 17 of 30 over all modules against a bar of 26, and the control draw
passed. The run took 854 s.

The survivors fall into three groups.

* Sums of one candidate column of one reference in one tile (the carry-save
  compressors, the accumulators and the rate-term compressors) and the tile's
  minimum tree. The bench sees only the best position of each block, and with random
  content the best seldom falls on a given tile, column and reference.
* The output queue of the result merge (``tail_valid``, ``tail_data``). The result
  stream was never held off long enough to fill both entries.
* AXI4-Lite read data capture. The bench never held ``rready`` low while read data
  was pending.

One survivor in the sequencer reads a fourth bank during the search, which only
slows the fill. The answer is better tests: a case that plants the best position at
every tile, column and reference, long holds of ``res_ready``, back-pressure on the
AXI4-Lite response channels with stability checks, and a throughput check.
