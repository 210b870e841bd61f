Closing ECO on the routed top, routing only the changed nets
============================================================

The ECO stage (``make LEVEL-eco``, ``flow/tcl/eco.tcl`` with
``eco_extract.tcl`` and ``eco_route.tcl``) was run on the routed top of run
``2026-12-25-ufd_pool-route`` (``grid.odb``), in a build folder of its own,
and the final stage and part of sign-off were run on its result. The top's
RTL on main has since changed (the clock controller's divider and the
dispatcher's preemption decision), so this layout is a trial of the stage and
not a candidate for sign-off: rtl, equiv, bench and gatesim were not run on
it.

Why the stage did not converge before
-------------------------------------

``detailed_route`` on a routed database assigns tracks to the guides of every
net again. On the top it climbed past 1.3 million violations at 38 GB (run
``2026-12-24-ufd_pool-eco``), and a repeat without any edit grew to 27 GB
within the first tenth of its first iteration and was stopped. On the tile,
the same run without edits took as long as a full route. The stage therefore
hands every net that keeps its wire to the router as special wiring, which
the router reads as fixed shapes and never routes, and gives each net its
wire and guides back afterwards. Three traps were met on the tile on the way:

- The router drops the wire of every special net, so the held wire is
  detached from its net meanwhile and attached again afterwards.
- The router crashed while writing access points (signal 11 in
  ``dbITerm::setAccessPoint``) on the stale points of held pins, so every
  access point is cleared first.
- A second router run in the same session keeps the first run's pin access,
  where the held pins had none, and stops on the released nets (DRT-0218,
  "Guide is not connected to design"). Each round therefore runs in a
  session of its own on the database that the last round wrote. Every net
  that a marker names loses its wire and is routed in the next round.

On the tile, with 19 trial buffers inserted by a step outside the
repository, 44 nets were routed in three rounds (markers 6, 4, 0) in 10 min
on 8 threads at 7.6 GB, and no held net's wiring changed.

First trial on the top
----------------------

The first trial extracted the wires in the stage's own session. Its repair
and routing converged (five rounds, markers 46, 5, 5, 4, 0; the fifth round
ran the router until clean), and sign-off's slack passed 67 of 69 items with
every hold item passing. But extraction reorders every net's wire in the
database, and the DEF written from the reordered wires differs from the
database: sign-off's lvs found 19 M2 shapes of the database missing from the
GDS, and its routing check found thousands of corner-spacing and end-of-line
markers that the original route did not have. The stage now extracts in a
session of its own that writes no database, and the trial was repeated.

Second trial
------------

The clock edits used the leaf-only pin moves of the committed
``eco_clocks.tcl``: the down-spine gates took 4 more delay buffers, and no
clock pin moved, since no leaf net lies near ``frm_rsp_valid`` or
``ready_q`` at the arrival they need.

::

    eco-routed: 68229 cells, 12436.3 um2, 7.1% SLVT, 7548 hold buffers, 6.13% of cell area
    eco-routed: setup WNS -0.028 ns, TNS -0.263 ns, hold WNS -0.027 ns, TNS -3.023 ns
    eco clocks: down-spine gate 3, enable setup -7.2 ps before, 23.4 ps after 2 buffers, 35.2 ps later
    eco clocks: 4 delay buffers on the down-spine gates, 0 clock pins moved
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0051] Resized 31 instances: 13 up, 0 up match, 0 down, 18 VT
    [INFO RSZ-0032] Inserted 808 hold buffers.
    eco: 840 new or resized cells
    eco: 1692 nets to reroute
    eco route 1: 1745 nets to route, 67718 held
    eco route 1: 38 markers, 54 nets to route again
    eco route 2: 107 nets to route, 69356 held
    eco route 2: 0 markers, 0 nets to route again
    final: 69046 cells, 12519.7 um2, 7.1% SLVT, 8356 hold buffers, 6.75% of cell area

The 53 nets beyond the marker nets in round 2 are unconnected input ports,
which have nothing to route. Extraction and repair took about 7 min, round 1
12 min 49 s at 22.2 GB and round 2 6 min 30 s at 14.7 GB, on 8 threads; a
full detailed route of the top takes 1 h 59 min on 14 threads at 33 GB. The
first attempt at round 1 was stopped by the kernel for lack of memory while
a sign-off run and the tile's rebuild ran beside it, so the stage must not
share the machine with a bench build.

Sign-off on the second trial
----------------------------

``signoff run signoff/ufd_pool.toml -j 8 --only
slack,clocks,electrical,routing,lvs,drc`` ran on the trial's final database
and GDS (about 40 min). The verdict is SIGNOFF FAIL, as the rows of
``signoff/pending`` were written for the layout before the ECO:

::

    PASS  lvs          7 of 7 items passed
    FAIL  electrical   19 of 20 items passed   (only: nothing fails under the pending row)
    OPEN  slack        67 of 69 items passed
          fail setup/func/SS: -0.012193 ns, u_frame_unit.request_row[2] to u_frame_unit.bypass_q[20]; 3 of 34048 endpoints
    OPEN  clocks       12 of 21 items passed
          port skew 70.5 ps on u_ingress.ready_q, clock slew 220.58 ps on u_frame_unit.frm_rsp_valid
    FAIL  routing      5 of 15 items passed
          Corner_Spacing M2 69, M3 98, M4 4; Lef58EolKeepOut M3 6, M4 6, M5 9; four single markers
    FAIL  drc          3 of 6 items passed
          M2.S.6 48, M3.S.6 70, M4.S.2 2 in 206 of 1026 windows

.. list-table::
   :header-rows: 1

   * - item
     - before the ECO (run ``2026-12-25-ufd_pool-route``)
     - after the ECO
   * - setup at SS, func
     - -27.9 ps, 22 endpoints
     - -12.2 ps, 3 endpoints
   * - hold, every mode and corner
     - -26.5 ps at SS in shift, 319 endpoints at FF in shift
     - passes
   * - slew, capacitance, fanout
     - one ICG enable at 0.349 ns
     - passes
   * - clock slew and port skew
     - 220.4 ps, 70.4 ps
     - 220.6 ps, 70.5 ps
   * - lvs
     - passes
     - passes
   * - routing and drc markers
     - none
     - 196 and 120
   * - hold buffers
     - 6.13% of cell area
     - 6.75% of cell area

The setup and hold repair on the extracted wires did what the stage is for:
every hold item passes and setup fell to one frame-unit path across the
spine, which the repair could not close with its 5 ps margin. The clock
misses are unchanged, because the leaf-only pin moves found no leaf net near
either register.

The markers all lie between a wire that the ECO routed and a held wire: the
router reads held wiring as special nets and does not check corner spacing
and end-of-line rules of its new wires against them, so the routed nets come
too close to their held neighbours at corners. The layout before the ECO had
none. The stage therefore converges and is fast, but its result is not yet
clean; this is open in ``signoff/pending`` as routing and drc. A way to try
next is to hand the held nets to the router as regular nets without guides,
with their wires in place, now that the access-point crash is understood,
since the router checks every rule between regular nets.

Not run on this trial: rtl, equiv, bench, gatesim, ir and the own checks,
because the trial's netlist predates two RTL changes.
