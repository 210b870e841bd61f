Top with the clock edits ahead of global-route repair, routed and signed off whole
==================================================================================

The top was rebuilt from its tree database (``cts.odb`` of run
``2026-12-24-ufd_pool-route``) with ``flow/tcl/grt_clocks.tcl`` in its global
route stage. The step makes a first global route, repairs setup on it with a
40 ps margin, then adds the delay chains on the tile links' down-spine gate
clocks, moves late or slow clock pins, cuts nets at 100 um and repairs slew
and capacitance to 70%. The stage's own global route, repair and hold repair
at 15 ps follow. Global route ran on 8 threads, detailed route, the grid
stage and the final stage on 14.

Flow figures
------------

::

    grt-clocks-before: 61785 cells, 11449.9 um2, 7.3% SLVT, 4150 hold buffers, 3.67% of cell area
    grt-clocks-before: setup WNS -0.089 ns, TNS -1.031 ns, hold WNS -0.237 ns, TNS -12.125 ns
    eco clocks: down-spine gate 7, enable setup -28.3 ps before, 114.4 ps after 8 buffers
    eco clocks: 46 delay buffers on the down-spine gates, 21 clock pins moved
    [INFO RSZ-0037] Found 2353 long wires.
    [INFO RSZ-0038] Inserted 2900 buffers in 2501 nets.
    grt-clocks: setup WNS -0.053 ns, TNS -1.694 ns, hold WNS -0.253 ns
    grt: setup WNS -0.098 ns, TNS -6.479 ns, hold WNS -0.223 ns, no overflow
    grt-repaired: 68229 cells, 12436.3 um2, 7.1% SLVT, 7548 hold buffers, 6.13% of cell area
    grt-repaired: setup WNS 0.012 ns, TNS 0.000 ns, hold WNS -0.013 ns, TNS -0.013 ns
    [INFO DRT-0199]   Number of violations = 35413.   (0th iteration)
    [INFO DRT-0199]   Number of violations = 0.       (5th iteration)
    final: setup WNS -0.028 ns, TNS -0.263 ns, hold WNS -0.014 ns, TNS -1.666 ns

The global route stage took 1 h 50 min on 8 threads, against about 1 h 10 min
before, over half an hour of it in hold repair, since each hold buffer
reroutes its nets on the global-route parasitics. Detailed route took 1 h 59
min on 14 threads.

Sign-off
--------

A whole ``signoff run`` (11 cores, 38 min) gave SIGNOFF FAIL only because
the top's routing row in ``signoff/pending`` had nothing left to cover: the M4
marker of the previous layout is gone. With that row removed and the slack,
clocks and electrical rows rewritten to the new figures, the whole run was
repeated on the same build (11 cores, 37 min) and ended in SIGNOFF OPEN: 26
checks pass, and slack, clocks and electrical are open on their pending
rows. The first run's items:

::

    PASS  lock, size, placement, structure, design, grid, equiv, bench, crossings, gatesim (24 of 24),
          power, coverage, macros, ir (VDD 1.69%, VSS 1.27%), lvs, parasitics, corners, exceptions,
          constrained, sdc, rtl, mutants (26 of 30, 18 of 20), drc (0 markers), levels, goals
    OPEN  slack        58 of 69 items passed
    OPEN  clocks       12 of 21 items passed
    OPEN  electrical   16 of 19 items passed
    FAIL  routing      nothing fails under the pending row ufd_pool:routing: remove the row

Against the previous layout (run ``2026-12-24-ufd_pool-route``):

.. list-table::
   :header-rows: 1

   * - item
     - 2026-12-24-ufd_pool-route
     - this run
   * - setup at SS, func
     - -115 ps, 55 endpoints (down-spine gate enables)
     - -27.9 ps, 22 endpoints (frame unit, tournament)
   * - hold, worst
     - -5.2 ps at FF in shift, 1 endpoint
     - -26.5 ps at SS in shift, 319 endpoints at FF
   * - clock slew at TT
     - 60.13 ps, 1 pin
     - 220.4 ps, 3 pins
   * - port-register skew
     - 69 ps, 3 registers
     - 70.4 ps, 1 register
   * - data slew over 0.32 ns at SS
     - 48 pins
     - 1 pin (0.349 ns)
   * - routing markers
     - 1
     - 0
   * - hold buffers
     - 6.35% of cell area
     - 6.13%

The down-spine enables now meet setup. The worst setup path runs from
``u_frame_unit.request_row[2]`` into ``bypass_q[13]`` through about 400 ps
of long-wire repeaters. The worst hold path runs from ``scan_in[69]`` into
``g_tile[0].u_link.down_spine_inverted[37]/SI``, whose clock now comes
through the down-spine gate's delay chain (seven BUFx2, about 80 ps). The
port input's hold buffers are sized earlier in the stage, ahead of the
chains. The clock slew miss is on ``u_frame_unit.frm_rsp_valid``, which the
step moved to a branch net of the link tree (``clknet_4_0_0``) for its port
skew. ``u_ingress.ready_q`` found no net near enough to move, and its skew
stays over the limit.

Not done on this layout: an ECO on the routed database for the remaining
setup and hold misses, and a netlist capture simulation.

Own checks
----------

Run on this layout, the flat ones with the parasitics of the first whole
sign-off run (``make scan-shift-ufd_pool``, ``workload-activity``,
``checks-shares``, ``checks-floorplan``, ``checks-ir``,
``checks-flat-timing``, ``checks-clock-phases``, 3 threads):

::

    SCAN SHIFT PASS: 114 chains, 392 shift edges
    PASS  shares-hold_buffers-ufd_pool: 7411 hold buffers, 752.8 of 12443.5 um2 of cell area, 6.05% (under 8%)
    PASS  shares-slvt-ufd_pool: 4854 of 68393 cells SLVT, 7.1% (at most 25%)
    OPEN  floorplan-channels-ufd_pool: widest strip without rows beside 15 macros 10.04 um (at most 10 um)
    PASS  ir-func-VDD-ufd_pool: 2.09% (14.6 mV) at 53.8 mW, 243180 of 243180 pins annotated
    PASS  ir-func-VSS-ufd_pool: 1.51% (10.5 mV) at 53.8 mW
    PASS  ir-shift-VDD-ufd_pool: 1.19% (8.3 mV) at 83.2 mW
    PASS  ir-shift-VSS-ufd_pool: 1.10% (7.7 mV) at 83.2 mW
    OPEN  flat_timing-setup-func: setup at slow, worst -27.9 ps, total -242.1 ps
    OPEN  flat_timing-hold-func: hold at fast, worst -15.1 ps, total -18.0 ps
    PASS  flat_timing-setup-shift: setup at slow, worst 60.2 ps, total 0.0 ps
    OPEN  flat_timing-hold-shift: hold at fast, worst -31.4 ps, total -1825.3 ps
    OPEN  clock_phases-spread_ph0-slow: shift_ph0 arrivals spread over 237.0 ps (under 100 ps)
    OPEN  clock_phases-spread_ph0-fast: shift_ph0 arrivals spread over 171.9 ps
    OPEN  clock_phases-port_skew-slow: worst -59.3 ps from the mean arrival, within 58.8 ps
    PASS  clock_phases-port_skew-fast: worst -44.9 ps from the mean arrival

The flat hold misses are sign-off's, from ``scan_in[69]``, then tile 4's
outputs into ``g_tile[4].u_link.up_link_data`` (-19.7 ps in shift). Phases 1
to 3 meet their offset and spread. Phase 0 serves the top's own registers
as well as tiles 0 and 4, and its spread stays over the limit as before.
