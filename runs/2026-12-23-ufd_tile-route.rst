Tile from placement to GDS
==========================

First run of ``ufd_tile`` through the clock tree, routing and finish stages
(``make ufd_tile-views``), on the placed database of run
``2026-12-22-ufd_tile-place-2``. The netlist has no scan flops yet. Every stage
after placement loads the SS and FF views together. Setup is repaired at SS
and hold at FF. The finish stage times the extracted wires at both corners.
OpenROAD ran with 6 threads on a shared machine.

Clock tree
----------

The tree was built with BUFx24 at the root and BUFx12 below it, with clock
wires estimated as M5. The builder made one tree for the 43 clock gates and
one for the 395 ungated registers, and 42 more below the gates. It inserted 8
delay buffers to balance the gated branches against the ungated ones.

::

    tree: setup WNS -0.009 ns, TNS -0.031 ns, hold WNS -0.044 ns, TNS -2.744 ns
    [INFO RSZ-0046] Found 130 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 382 hold buffers.
    cts: 32138 cells, 4053.4 um2, 16.6% SLVT, 382 hold buffers, 0.69% of cell area
    cts: setup WNS 0.073 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns

The latest register is clocked 266 ps after the clock pin at SS. The
routed view gives 185 ps (min) and 238 ps (max) of insertion delay at the
clock pin, rise edge.

Routing
-------

Global routing with a 0.25 adjustment on M2 to M6 left no overflow, and the
repair on its wires found nothing further to fix for setup or hold.

::

    M2              193023        124726           64.62%             0 /  0 /  0
    M3              234899        157226           66.93%             0 /  0 /  0
    Total           895658        427026           47.68%             0 /  0 /  0
    grt-repaired: setup WNS 0.054 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns

Detailed routing took 55 minutes and five iterations (17,230, 4,945, 3,984,
114, 1 and 0 markers) and left no violation. The first finish failed because
the filler list held only LVT cells (``DPL-0050 No fillers found for
RVTN``); the fillers of all three Vt are now placed.

Finish
------

::

    final: 32139 cells, 4053.8 um2, 16.6% SLVT, 382 hold buffers, 0.69% of cell area
    final: setup WNS 0.038 ns, TNS 0.000 ns, hold WNS 0.014 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - overflow
     - DRC markers
     - cell area
     - time
   * - placement
     - +0.188 ns
     - (ideal clock)
     - 0
     -
     - 3,862 um2
     - 3 min
   * - clock tree and repair
     - +0.073 ns
     - +0.012 ns
     -
     -
     - 4,053 um2
     - 5 min
   * - global route and repair
     - +0.054 ns
     - +0.013 ns
     - 0
     -
     - 4,054 um2
     - 8 min
   * - detailed route
     -
     -
     -
     - 0
     -
     - 55 min
   * - finish, extracted
     - +0.038 ns
     - +0.014 ns
     -
     -
     - 4,054 um2
     - 5 min

The extracted layout has 77 pins over the 320 ps slew limit at SS, the worst
at 366 ps. The five worst sit on two nets that placement buffers drive with
fanouts of 85 and 63 (``net1889``, ``net1917``). Repair on global-route wires
did not see them. They are left for an ECO
with ``repair_design`` on the extracted database.

The GDS merge found a GDS cell for every LEF cell. The layout picture
(``2026-12-23-ufd_tile-route.png``) is the finish stage's image scaled to 40%.

Not checked by this run: scan, the power grid's drop and the sign-off checks,
which are recorded with the sign-off run.
