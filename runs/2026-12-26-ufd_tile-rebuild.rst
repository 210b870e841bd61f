Tile rebuilt from synthesis and signed off on a new machine
===========================================================

The build folder did not survive the move to a new machine, so the tile was
built again from the committed tree: synthesis to global placement on 12
threads, then stitching to the ECO stage, the final stage and its views on
8 threads, with ``make -f flow/flow.mk ufd_tile-views``. The build took
1 h 0 min, and the ECO stage wrote the level unchanged. The tile's RTL is
unchanged, but the bench that its sign-off runs builds the whole pool, so
the run also covers the top's RTL changes for the frame port, PATCH_ERROR,
the crossing hold registers and the stale PREEMPT victim.

::

    grt-repaired: 26146 cells, 3499.2 um2, 16.9% SLVT, 838 hold buffers, 1.75% of cell area
    grt-repaired: setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
    PASS  slack        45 of 45 items passed, 226 s
    PASS  bench        15 of 15 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 1101 s
    SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The whole sign-off ran with ``signoff run -j 6 signoff/ufd_tile.toml`` and
took 21 minutes. Its figures equal those of run
``2026-12-25-ufd_tile-signoff`` to the last digit, so ``runs/signoff.csv``
is unchanged: 26,146 placed cells, setup +92.6 ps (shift at SS), hold
+9.7 ps (FF), clock slew 29.4 ps, port skew 20.6 ps, IR 0.10%, mutants 90%
and 95%, 10.85 cycles per job. The rebuild therefore repeats exactly at
these thread counts.
