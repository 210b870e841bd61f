Tile signed off again on the current tree
=========================================

The tile's whole sign-off ran again, unchanged, on commit ``afb8f5c``, whose
top-only RTL commits (the dispatcher's preemption fix and the controller's
pulse-order assertion) had left the top's ``levels`` check reading the earlier
tile run as changed. The tile's build, its GDS and its figures are those of
run ``2026-12-24-ufd_tile-signoff``. ``signoff run -j 4 signoff/ufd_tile.toml``
took 20 minutes, mutants last:

::

    PASS  slack        45 of 45 items passed, 528 s
    PASS  clocks       15 of 15 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1197 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_job=10.85 bench_deadline_misses=0 synth_cells=25840 ...
      power_mw=2.1386 period_ns=1.176 setup_slack_ns=0.091558 hold_slack_ns=0.009723
    SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's ``levels`` check, run alone afterwards with ``--only levels``,
passes against this run (1 of 1 items).
