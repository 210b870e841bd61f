Top rebuilt with only the clock path held at the pins
=====================================================

The top was rebuilt from global placement on commit ``0bf7072``. In run
``2026-12-25-ufd_pool-rebuild-2`` the clock controller and the reset
synchronizer were held together beside ``core_clk``, and the test reset,
whose loads stand along the whole spine, took 107 endpoints below zero at
the first global route. Now only the cells on the clock path stay held
(54 cells: the divider, the four phase buffers, and the gates and flops of
the six clock muxes). The controller's step and state registers, its scan
enable registers and the reset synchronizer are placed freely. Synthesis,
the floorplan and the scan swap were those of run
``2026-12-25-ufd_pool-rebuild``, and the tile was that of run
``2026-12-25-ufd_tile-signoff``. Global placement to global route ran on 8
threads.

Clock tree
----------

::

    clock controller: 54 cells held, (3.1, 47.2) to (27.1, 50.0)
    balance: registers' tree at 787.6 ps at SS, 1 branches raised, 211 of 547 gates and leaves delayed by 289 buffers
    balance: top registers at 791.4 ps, tiles at 540.6 to 638.4 ps with 197.0 ps of insertion delay, at SS
    cts: 63351 cells, 11632.5 um2, 7.1% SLVT, 4963 hold buffers, 4.34% of cell area
    cts: setup WNS -0.008 ns, TNS -0.025 ns, hold WNS -0.145 ns, TNS -1.845 ns

Global placement, stitching and placement took 6 min, and the tree stage
took 32 min.

Global route
------------

::

    grt-clocks-before: setup WNS -0.734 ns, TNS -113.769 ns, hold WNS -0.235 ns, TNS -71.601 ns
    repair_timing -setup: WNS +16.1 ps, 5 endpoints under the 40 ps margin, worst g_tile[7] down-spine gate enable
    eco clocks: 7 delay buffers on the down-spine gates, 24 clock pins moved
    grt-clocks-edits: setup WNS 0.035 ns, TNS 0.000 ns, hold WNS -0.235 ns, TNS -70.441 ns
    [INFO RSZ-0037] Found 3386 long wires.
    [INFO RSZ-0038] Inserted 4098 buffers in 3542 nets.
    grt-clocks: setup WNS -0.142 ns, TNS -6.557 ns, hold WNS -0.235 ns, TNS -23.841 ns
    hold ports: 637 buffers on 45 inputs
    grt: setup WNS -0.195 ns, TNS -3.248 ns, hold WNS -0.275 ns, TNS -23.667 ns, no overflow
    repair_timing -setup: WNS +15.5 ps, 12 endpoints under the 40 ps margin, worst u_context_store.read_data[51]
    hold tile inputs: 258 delay cells on 552 tile input pins
    grt-repaired: 72360 cells, 13065.5 um2, 7.3% SLVT, 9500 hold buffers, 7.17% of cell area
    grt-repaired: setup WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.004 ns, TNS 0.000 ns
    max slew: u_test_control.g_core_mux[1].u_mux.u_output/B 750.27 ps (limit 320 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-24-ufd_pool-grt-2`` (routed as ``2026-12-25-ufd_pool-route``)
     - run ``2026-12-25-ufd_pool-rebuild-2``
     - this rebuild
   * - setup WNS, TNS before the first repair
     - -89 ps, -1.0 ns
     - -434 ps, -109.4 ns
     - -734 ps, -113.8 ns
   * - setup WNS after the first repair and the clock edits
     - not reported
     - -93.4 ps on one gate enable
     - +35 ps, 0 ns
   * - setup WNS, TNS after the long-wire cuts
     - -53 ps, -1.7 ns
     - -313 ps, -32.3 ns
     - -142 ps, -6.6 ns
   * - setup WNS, TNS at the stage's global route
     - -98 ps, -6.5 ns
     - -566 ps, -185.4 ns
     - -195 ps, -3.2 ns
   * - after the stage's repair
     - setup +12 ps, hold -13 ps
     - stopped after 4 h 47 min
     - setup +4 ps, hold +4 ps

The worst endpoint before repair is now ``u_dispatcher.slot_reserved[24]``,
and the first repair reaches +16 ps. A separate timing session on the tree stage's database with a
global route of its own found 306 endpoints below zero (585 in the previous
rebuild), worst -178 ps, from ``u_loader.release_entry`` (107),
``u_dispatcher.pending_entry`` (56), ``challenger_entry`` (42) and the
tournament's ``group_select`` (39). None of them come from the reset
synchronizer any more.

The long-wire cuts ahead of the stage's global route cost most of the
setup: from +35 ps after the clock edits to -142 ps, on the dispatcher's
entry clock-gate enables and the context store's read data. They are kept
for the slew of the link buses (see ``flow/tcl/grt_clocks.tcl``).

A second global route stage was run side by side on the same tree, in which
nets with under 40 ps of setup (50 nets) were held out of the long-wire
cuts. It inserted 4,195 buffers on 3,572 nets and read -188 ps and -10.5 ns
after them, worse than the committed step, so it was stopped there and not
kept.

Both stages spent about 1 h in the long-wire cuts alone. A stack sample of
the running process showed the cause: each repeater that ``repair_design``
inserts inside ``global_route -start_incremental`` triggers an incremental
global route of the dirty nets, and with it the router's whole-grid overflow
count.

The stage took 4 h 0 min on 8 threads, sharing the machine with the second
stage until 20:09 and with other runs throughout (1 h 50 min on the layout of run
``2026-12-24-ufd_pool-grt-2``). Its hold repair alone took about 1 h 20 min,
for the same reason. Hold buffers came to 7.17% of the cell area, under the
8% target but above the 6.13% of run ``2026-12-25-ufd_pool-route``.

One slew miss is left on a clock net: the test branch of the second core
clock mux, from its cut gate at the controller to its output gate at the
centre of its domain, reads 750 ps at ``u_output/B``. Neither the tree
builder nor the repair buffered this net, which runs between two clock
cells. It matters in shift and capture, where that branch carries
``shift_ph0`` to tiles 0 and 4.

Detailed routing started on 14 threads at 22:16 and was stopped when the
session ended, before it wrote a database. Its 0th iteration is quoted
below. The stage's database (``grt.odb``) and stamp are kept, so the next
route starts from it.

::

    [INFO DRT-0199]   Number of violations = 41574.   (0th iteration, 28 min, 32.0 GB peak)

The previous routed layout had 35,413 after its 0th iteration and 0 after its
5th (run ``2026-12-25-ufd_pool-route``).

Clock arrivals of phase 0
-------------------------

On the tree stage's database at SS with placement estimates, the top's
registers on ``shift_ph0`` (16,191, the clock controller left out) arrive
over 225 ps. 15,700 of them lie within 100 ps of each other. The late tail
of 329 registers, up to 105 ps after the latest of the bulk, hangs on leaves of
the register tree at the spine's north end (y = 490 to 525 um), about 470 um
from the root at the pins, and the earliest are the budget registers of
``u_regs``. The tree stage's balance raises one late branch by one level and
delays early leaves to the mean, so it leaves this tail. This layout does
not yet change it.

Trial: the long-wire cuts and hold repair on placement estimates
----------------------------------------------------------------

A third global route stage ran side by side on the same tree database, in
its own build folder, with two changes that are not committed: the
long-wire cuts run on placement estimates inside the incremental session,
and the hold repair runs on placement estimates inside an incremental
session of its own, so that the router routes the changed nets once at the
end instead of after every buffer.

::

    [INFO RSZ-0037] Found 2458 long wires.
    [INFO RSZ-0038] Inserted 2724 buffers in 2506 nets.

On placement estimates the cuts found 2,458 long wires, against 3,386 on the
global-route estimate. They took at most 18 minutes, against 55 to 76
minutes in the committed stage (both read from the logs at intervals).
The end of the incremental session, which routes the cut nets and runs the
detailed placement, took over 17 minutes more, so the saving is smaller
than the cuts alone suggest. The slack after it was much worse than the
committed stage's:

::

    grt-clocks: 66428 cells, 12200.0 um2, 7.7% SLVT, 5005 hold buffers, 4.17% of cell area
    grt-clocks: setup WNS -0.530 ns, TNS -11.558 ns, hold WNS -0.449 ns, TNS -68.741 ns

against -142 ps and -6.6 ns, so the cuts on placement estimates are not
taken. Why the fewer cuts cost more setup was not found.
The session ended before the trial reached its hold repair, so the hold
step's time and result on placement estimates were not measured.
