==============================================
 13 Release 1.3, first recorded sign-off
==============================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
479bb44 beside the locked copy of the limits and testbench. It rebuilt both levels
with their spares from synthesis to GDS and took 54 minutes. ``sad_tile`` gave
SIGNOFF PASS. ``callao_ime`` failed its ``faults`` check, and ``make checks``
failed ``check-flat``, for one cause::

    ERROR faults       13 of 14 items passed, 283 s
            error flat_short_period: the command fails without the fault: make[1]: *** [scripts/checks.mk:221: check-flat-extracted] Error 1
    SIGNOFF FAIL callao_ime (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
    FLAT FAIL SS: unclocked registers, loose generated clocks or loops
    FLAT FAIL FF: unclocked registers, loose generated clocks or loops

The flat timing script stopped on any unclocked register, and the 366 unused spare
flops of the top and its eight tiles have their clock pins tied low::

    Warning: There are 366 unclocked register/latch pins.
      spare_block_01_flop0/CLK
      ...
      u_tile7/spare_store_17_flop0/CLK

Commit 505a38c lets ``scripts/flat_timing.tcl`` and ``scripts/readback_timing.tcl``
list the unclocked pins and pass those of ``spare_`` flops alone. On this run's
layout ``check-flat`` then passed with +33.0 ps of setup at SS and +7.8 ps of hold
at FF. The layout is unchanged by the fix, and run 14 records it again on a clean
checkout. Every other check of both levels and every other own check passed here,
with the figures of run 14.

The sign-off analyses no crosstalk delay and no glitch noise. The router's
coupling-aware timing of this layout is that of run 14, whose layout is the same.
