Whole sign-off of the tile on the committed tree
================================================

The tile's final database is that of run ``2026-12-25-ufd_tile-signoff``.
Its ECO stage was run again on commit ``747c479``, after the stage's
scripts had changed: the tile meets timing and its limits on its extracted
wires, so the stage wrote the level unchanged and the final stage did not
run again. The whole sign-off then ran with
``signoff run -j 1 signoff/ufd_tile.toml`` on one core beside the top's
detailed route, and took 73 minutes:

::

    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... die_area_um2=6405.3 cell_area_um2=3499.2 power_mw=2.1383
      period_ns=1.176 setup_slack_ns=0.092621 hold_slack_ns=0.009654
    SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal those of run ``2026-12-25-ufd_tile-signoff``: setup
+92.6 ps (shift at SS), hold +9.7 ps (FF), clock slew 29.4 ps, port skew
20.6 ps, IR 0.10%, mutants 90% and 95%.
