=========================================
 28 Sign-off with case ``far_vertical``
=========================================

``make THREADS=12 signoff`` ran on a clean checkout of commit fcf2c84, beside a copy
of the locked limits and testbench files, with an empty build folder, and ran to its
end, the project's own checks included. Commit fcf2c84 differs from release 1.5's
commit 49db135 in no design, constraint or flow file. It adds case ``far_vertical``
to the stall run with seed 2 and plants ``tests/faults/rate_row_subtracted.patch``
in the top's sign-off (specification, sections 12.1 and 12.4).

The verdicts were::

    PASS  faults       7 of 7 items passed, 119 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sad_tile: 29 passed; not applicable: lock, macros, antenna, rebuilt, levels
    PASS  bench        16 of 16 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  faults       17 of 17 items passed, 403 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS callao_ime: 31 passed; not applicable: lock, antenna, rebuilt

The new fault was caught by the stall run::

    pass rate_row_subtracted | caught by bench:run/test=stalls,seed=2,case=row_change,
      weight_change,extremes,ties,rate_terms,far_vertical: BENCH FAIL result mismatch,
      case far_vertical block 0: expected 181d06cc00000002 (cost 2 sad 0 ref 1
      mv (217, -2019) top 0), got 181d06c8e2c00e2e (cost 3630 sad 3628 ref 0 ...)

The final DEFs equal runs 26 and 27's (tile 9ee22fbc..., top 16eccbb0..., SHA-256),
and every recorded figure equals run 26's record (top setup +80.9 ps, hold +9.4 ps,
logic power 19.204 mW, ``axil_clk`` less ``clk`` +21.2 / +18.0 ps, 160.09 cycles a
block). The mutant check caught 29 of 30 at the top and 20 of 20 in control logic,
as before. The own checks gave run 27's lines, every one passing but
``check-flat-coupled`` (setup -1.9 ps at SS in ``func``, a listed miss), so the run
ended with make's error for that check.

Not run
=======

The ``lock`` check was not applicable at either level, because the checkout stood
outside the folder that holds the locked files. ``signoff lock`` on the working tree
at fcf2c84 gave ``LOCK PASS`` (29 locked files equal). Hand-off, read-back and the
circuit simulation were not repeated, because the layouts equal release 1.5's.
