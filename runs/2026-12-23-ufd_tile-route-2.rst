Tile at four rounds with scan, placement to GDS and first whole sign-off
========================================================================

The first tile built at ``WINDOW_ROUNDS`` = 4 with scan flops, eight stitched
chains of 327 or 328 flops and the Yosys reading fix in ``ufd_graph_pkg``,
taken from synthesis to GDS with ``make ufd_tile-views`` (8 threads), then
judged by a whole ``signoff run signoff/ufd_tile.toml``. The views of this run
are the ones the top's clock tree and routing read.

.. image:: 2026-12-23-ufd_tile-route-2.png

Stages
------

::

    floorplan: die 56.592 x 113.184 um, cells 3190.8 um2, taps 36.0 um2, utilization 53.4%
    scan: 2620 scan flops on 8 chains of 327 to 328 flops; pool-wide 327 to 328
    place: 24378 cells, 3284.9 um2, 17.0% SLVT
    cts: 26133 cells, 3499.2 um2, 17.0% SLVT, 849 hold buffers, 1.77% of cell area
    cts: setup WNS 0.029 ns, TNS 0.000 ns, hold WNS 0.011 ns, TNS 0.000 ns
    grt: setup WNS -0.024 ns, TNS -0.051 ns, hold WNS 0.009 ns, TNS 0.000 ns
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:03:07, elapsed time = 00:32:25, memory = 8621.50 (MB), peak = 11010.83 (MB)
    final: 26137 cells, 3499.5 um2, 17.0% SLVT, 853 hold buffers, 1.78% of cell area
    final: setup WNS 0.007 ns, TNS 0.000 ns, hold WNS 0.008 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - five rounds, no scan (``2026-12-23-ufd_tile-route``)
     - four rounds, scan (this run)
   * - cells after routing
     - 32,139
     - 26,137
   * - cell area
     - 4,054 um2
     - 3,500 um2
   * - setup at SS, extracted
     - +38 ps
     - +7 ps
   * - hold at FF, extracted
     - +14 ps
     - +8 ps
   * - hold buffers
     - 382 (0.69% of cell area)
     - 853 (1.78%)
   * - detailed route
     - 55 min, 0 markers
     - 32 min, 0 markers

The scan paths doubled the hold buffers, as the shift paths from one flop's
output to the next one's scan input are short.

Whole sign-off
--------------

``SIGNOFF FAIL``. Equivalence, RTL, crossings, placement, macros, grid,
routing, antenna, power, DRC, LVS, corners, parasitics, clocks, SDC,
constrained endpoints, exceptions, coverage, bench and mutants found nothing
wrong at the tile. They failed only on their ``ufd_*`` rows in
``signoff/pending``, which were then narrowed to the top. The tile's own
failures:

::

    fail setup/shift/SS: -0.090318 ns (at least 0), scan_en to u_growth.g_group[4].u_gate.u_icg/SE; 114 of 7932 endpoints miss
    fail slew/func/SS: 51 pins over; worst place1881/A 0.3536 ns (at most 0.32), place1880/A 0.3534 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3], scan_out[6], scan_out[7]
    fail unread_input 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail synth/test=workload fails from seed2, seed3, ones: %Error: ufd_frame_unit.sv:321: Assertion failed ... drain and clear write in one cycle
    error drop/VDD power.sources: ['M6', 55.088, 119.184] lies on no wire of VDD

- Shift setup: the scan enable reaches the clock gates' test enables through
  a tree of about 2,700 loads against a 550 ps budget with 141 ps of shift
  uncertainty. The budget ignores that the top holds each pair's enable for
  four core cycles around every phase edge.
- Slew: two placement buffers drive large nets whose routed load exceeds what
  repair saw on global-route wires. An ECO on the routed database is the
  planned fix.
- Port buffers: the stitch stage connected the last flop of a chain to the
  pin that the tie had driven directly. The stage now inserts a buffer there
  (a scratch run of the stage on this database gave a buffer on all eight
  pins); the tile was not rebuilt with it in this run.
- Netlist runs: every run failed from the random start states about 2 ns
  after time 0. The bench held both resets low from time 0, so the
  asynchronous clears of the reset synchronizers saw no edge and the frame
  unit's assertions ran on random state. The bench now lowers the resets at
  1 ps; the netlist runs were not repeated in this run.
- IR drop: the tile's feed points had been generated from an earlier top
  floorplan (five rounds), so they missed the tile's M6 pins. They were
  regenerated afterwards and not rerun.

Not run: the record row (``--record``), and the tile's scan shift simulation
on this netlist.
