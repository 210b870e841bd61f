Whole sign-off of the rebuilt tile
==================================

The tile rebuilt from the committed tree in run ``2026-12-25-ufd_pool-rebuild``
(fixed outline, ECO stage writing the level unchanged since it met timing on
its extracted wires) had passed six groups with ``--only``. Its whole
sign-off ran on commit ``bb0f582``, whose later changes touch only the top's
placement and the ECO scripts, with ``signoff run signoff/ufd_tile.toml -j 6``
in 18 minutes, mutants last:

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... die_area_um2=6405.3 core_area_um2=6040.3 cell_area_um2=3499.2 wire_length_um=2.0839e+05
      power_mw=2.1383 period_ns=1.176 setup_slack_ns=0.092621 hold_slack_ns=0.009654
    SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-24-ufd_tile-signoff-2``
     - this run
   * - setup WNS (shift at SS)
     - +91.6 ps
     - +92.6 ps
   * - hold WNS (FF)
     - +9.7 ps
     - +9.7 ps
   * - power on the workload
     - 2.1386 mW
     - 2.1383 mW
   * - die
     - 56.592 x 113.184 um
     - 56.592 x 113.184 um, now a fixed figure of the floorplan script

The goals item, which compares the die area with the outline fixed at
freeze, now passes. The top was not part of this run, so its ``levels``
check has not been read against this tile.
