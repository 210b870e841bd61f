Tile sign-off on the first routed database
==========================================

A whole ``signoff run -j 4 signoff/ufd_tile.toml`` on the routed tile of run
``2026-12-23-ufd_tile-route`` (``build/ufd_tile/final.odb`` and
``final.gds``). It took 16 minutes. The verdict is SIGNOFF FAIL.

Most failing checks fail only on their pending rows. The checks below found
nothing wrong in the layout, and each failed with ``nothing fails under the
pending row ufd_*:CHECK: remove the row``: coverage, equiv, rtl, crossings,
placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics,
clocks, sdc, constrained and exceptions. Those rows name every level, so they
still hold open items for the top, which has no routed database yet.

The items that fail on the tile itself are these.

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - slack
     - setup/shift/SS
     - -0.066 ns, ``scan_en`` to ``u_union.g_layer[2].u_parent_gate.u_icg/SE``, 27 of 3,271 endpoints
   * - electrical
     - slew in every mode
     - 72 pins over 0.32 ns at SS, 49 at TT, 70 at FF, worst 0.366 ns
   * - structure
     - constant_output, unread_input
     - 12 ``scan_out`` and 13 ``scan_in`` ports, since the chains are not stitched yet
   * - gatesim, mutants, power, ir
     - workload run
     - ``JOBS_DONE stays at 84, expected 384`` on the synthesized and the final netlist alike, the known failure of the RTL as Yosys reads it
   * - record
     - run
     - ``runs/signoff.csv`` has no row for ``ufd_tile``

Figures from the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +0.070 ns
   * - hold slack, func, FF
     - +0.014 ns
   * - setup slack, shift, SS
     - -0.066 ns
   * - mean clock arrival, SS / TT / FF
     - 0.246 / 0.182 / 0.147 ns
   * - cell area
     - 4,054 um2 (59.1% utilization)
   * - wire length
     - 256,421 um, 445,894 vias
   * - router violations, DRC violations
     - 0, 0 (22,826 markers in 14 rules that stock blocks break too, on 36 of 91 windows)

The flow's own extracted timing gave +0.038 ns setup at SS and +0.014 ns hold
at FF, so sign-off's hold equals the flow's and its setup is 32 ps better.

The shift-mode setup miss is on the scan enable's spread to the clock gates.
The flow SDC gives ``scan_en`` 550 ps inside the tile with 35 ps of setup
uncertainty, and the shift mode gives it 551 ps with 141 ps, so paths that the
flow closed with less than 106 ps to spare miss in shift.
The slew misses are on two high-fanout
nets of placement buffers that repair on global-route wires did not see.

Not run or not judged: power and IR, because the workload fails on the netlist.
