Top global route with the closing ECO's clock edits
===================================================

Global route of the top from the clock tree of run
``2026-12-24-ufd_pool-route`` (the same database), with the clock edits of
the closing ECO (``flow/tcl/eco_clocks.tcl``, run ``2026-12-24-ufd_pool-eco``)
made on the global-route wires. The stage ran on 8 threads and took 4 h 20 min.
Its database was not routed: its hold buffers are over the share that the
specification allows, and the step was moved (below).

What the step did
-----------------

The step ran after the stage's own repair. Targets were raised by what
global route missed on the previous layout: enables to 100 ps of setup,
clock pins over 50 ps of slew and port registers over 30 ps from their mean
arrival moved. Then nets were cut at 100 um, with slew repaired to 70% of its
limit, and setup (40 ps margin) and hold (20 ps margin) were repaired again.

::

    grt-repaired (stage, before the step): setup WNS -0.037 ns at the down-spine gate enables
    eco clocks: down-spine gate 0, enable setup -31.0 ps before, 105.7 ps after 8 buffers
    eco clocks: down-spine gate 1, enable setup 50.7 ps before, 108.0 ps after 3 buffers
    eco clocks: down-spine gate 2, enable setup -22.8 ps before, 115.8 ps after 8 buffers
    eco clocks: down-spine gate 3, enable setup -34.0 ps before, 100.8 ps after 8 buffers
    eco clocks: down-spine gate 4, enable setup -18.9 ps before, 107.5 ps after 7 buffers
    eco clocks: down-spine gate 5, enable setup 5.6 ps before, 108.5 ps after 6 buffers
    eco clocks: down-spine gate 6, enable setup 27.2 ps before, 101.5 ps after 4 buffers
    eco clocks: down-spine gate 7, enable setup -37.5 ps before, 105.3 ps after 8 buffers
    eco clocks: 121 port registers of core_clk, mean arrival 886.1 ps at SS in func
    eco clocks: 52 delay buffers on the down-spine gates, 21 clock pins moved
    grt-clocks: setup WNS 0.016 ns, TNS 0.000 ns, hold WNS -0.140 ns, TNS -4.087 ns
    repair_design: 2259 long wires, 2590 buffers inserted in 2369 nets
    repair_timing -setup: WNS -71.0 ps after the long-wire buffers, +40.1 ps after repair
    repair_timing -hold: 9234 endpoints under 20 ps, 8981 hold buffers inserted
    grt-repaired: 77134 cells, 13348.9 um2, 6.3% SLVT, 16491 hold buffers, 12.56% of cell area
    grt-repaired: setup WNS 0.012 ns, TNS 0.000 ns, hold WNS 0.007 ns, TNS 0.000 ns

The chains came out as long as on the extracted wires (2 to 9 buffers in the
ECO, 3 to 8 here). The moved pins include ``u_frame_unit.bypass_q[7]``, which
sign-off read at 60.13 ps at TT, and the three late port registers
(``request_valid``, ``frm_rsp_valid``, ``word_valid``). Global route had no
overflow, and no pin was over the slew or capacitance limit at the end.

Findings
--------

- Raising the hold margin from 15 to 20 ps buffered 9,234 endpoints, most of
  them short paths between the gated groups. Hold buffers reached 12.56% of
  cell area, against the 8% of the specification. The stage's own 15 ps
  stands; the worst endpoint before this repair was the scan input of a
  down-spine register (-130.6 ps at ``g_tile[0].u_link.down_spine_inverted[24]``),
  which the chains on the gate's clock make later.
- The second repair pass (setup and hold on global-route wires, each hold
  buffer rerouted at once) took most of the 4 h 20 min.

The step now runs ahead of the stage's global route (``GRT_STEPS``). It
makes its own first global route for the estimate, repairs setup on it, then
makes the clock edits and the long-wire buffering, and leaves slew, setup,
hold and the tile inputs to the stage's single repair. A trial of that order
without the first setup repair (stopped after the edits) gave chains of 7 to
11 buffers, since the enables' data paths were not yet repaired:

::

    grt-clocks-before: setup WNS -0.089 ns, TNS -1.031 ns, hold WNS -0.237 ns, TNS -12.125 ns
    eco clocks: down-spine gate 0, enable setup -64.8 ps before, 105.0 ps after 10 buffers
    eco clocks: down-spine gate 1, enable setup -13.0 ps before, 109.9 ps after 7 buffers
    eco clocks: down-spine gate 7, enable setup -88.8 ps before, 108.8 ps after 11 buffers

With the first setup repair, a second trial of the step (stopped after the
edits, so the stage's own repair did not run) gave chains of 3 to 8 buffers,
as after the stage's repair in the first trial:

::

    eco clocks: down-spine gate 0, enable setup -16.5 ps before, 103.7 ps after 7 buffers
    eco clocks: down-spine gate 1, enable setup 45.1 ps before, 101.2 ps after 3 buffers
    eco clocks: down-spine gate 2, enable setup 6.8 ps before, 110.1 ps after 6 buffers
    eco clocks: down-spine gate 3, enable setup 32.0 ps before, 102.9 ps after 4 buffers
    eco clocks: down-spine gate 4, enable setup -16.6 ps before, 109.8 ps after 7 buffers
    eco clocks: down-spine gate 5, enable setup 7.6 ps before, 110.5 ps after 6 buffers
    eco clocks: down-spine gate 6, enable setup 14.6 ps before, 105.3 ps after 5 buffers
    eco clocks: down-spine gate 7, enable setup -28.3 ps before, 114.4 ps after 8 buffers
    eco clocks: 46 delay buffers on the down-spine gates, 21 clock pins moved

The whole stage in this order, and the detailed route of its database, have
not run.
