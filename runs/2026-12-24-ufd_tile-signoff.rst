Tile rebuilt and signed off
===========================

The tile was rebuilt from synthesis on this session's machine with
``make ufd_tile-views`` (8 threads). Its netlist and figures equal those of
run ``2026-12-23-ufd_tile-signoff-2``, and its whole ``signoff run -j 4``
passed:

::

    final: 26146 cells, 3499.2 um2, 16.9% SLVT, 838 hold buffers, 1.75% of cell area
    final: setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=2.1386 period_ns=1.176 setup_slack_ns=0.091558 hold_slack_ns=0.009723 ...
    SIGNOFF PASS ufd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The run took 23 minutes, and mutants finished last. The
flow's detailed route of the tile took 37 minutes on 8 threads.
