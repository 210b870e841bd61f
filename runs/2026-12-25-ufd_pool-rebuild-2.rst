Top rebuilt with the clock controller held at its pins, stopped in global route
===============================================================================

The top was rebuilt from global placement on commit ``bb0f582``, with the
clock controller's muxes, phase buffers, divider and state registers and the
reset synchronizer held in a block beside ``core_clk`` and ``core_rst_n`` for
global placement (``flow/tcl/place_clock_control.tcl``). Synthesis, the
floorplan and the scan swap were those of run ``2026-12-25-ufd_pool-rebuild``,
and the tile was that of run ``2026-12-25-ufd_tile-signoff``. The stages ran
with ``NUM_CORES=8``.

Clock tree
----------

::

    clock controller: 78 cells held, (3.1, 47.2) to (27.1, 51.0)
    balance: registers' tree at 770.0 ps at SS, 2 branches raised, 190 of 536 gates and leaves delayed by 301 buffers
    balance: top registers at 772.4 ps, tiles at 527.0 to 652.1 ps with 197.0 ps of insertion delay, at SS
    tree: setup WNS -0.226 ns, TNS -20.482 ns, hold WNS -0.554 ns, TNS -81.915 ns
    cts: 63177 cells, 11598.7 um2, 7.2% SLVT, 5249 hold buffers, 4.60% of cell area
    cts: setup WNS -0.020 ns, TNS -0.041 ns, hold WNS -0.167 ns, TNS -1.639 ns

.. list-table::
   :header-rows: 1

   * - figure
     - tree trial (run ``2026-12-25-ufd_pool-cts``)
     - previous rebuild (run ``2026-12-25-ufd_pool-rebuild``)
     - this rebuild
   * - register tree's mean at SS
     - 786.1 ps
     - 994.3 ps
     - 770.0 ps
   * - setup WNS after the tree stage
     - -7 ps
     - -155 ps
     - -20 ps

Holding the controller beside its pins took the tree back to the trial's
latency. The clock stage took 40 minutes.

Global route
------------

The global route stage reads much worse than on the layout of run
``2026-12-25-ufd_pool-route`` at every step:

::

    grt-clocks-before: setup WNS -0.434 ns, TNS -109.429 ns, hold WNS -0.389 ns, TNS -60.013 ns
    repair_timing -setup: WNS -114.7 ps, TNS -12.5 ns, worst g_tile[3].u_link.u_down_spine_gate.u_icg/ENA
    eco clocks: down-spine gate 3, enable setup -114.7 ps before, -93.4 ps after 1 buffers, 25.9 ps later
    eco clocks: 8 delay buffers on the down-spine gates, 22 clock pins moved
    grt-clocks: setup WNS -0.313 ns, TNS -32.317 ns, hold WNS -0.193 ns, TNS -10.750 ns
    hold ports: 613 buffers on 46 inputs
    grt: setup WNS -0.566 ns, TNS -185.412 ns, hold WNS -0.478 ns, TNS -144.946 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-24-ufd_pool-grt-2``
     - this rebuild
   * - setup WNS, TNS before the clock edits
     - -89 ps, -1.0 ns
     - -434 ps, -109.4 ns
   * - input hold chains
     - 27 buffers on 4 inputs
     - 613 buffers on 46 inputs
   * - setup WNS, TNS at the stage's global route
     - -98 ps, -6.5 ns
     - -566 ps, -185.4 ns

A separate timing session on the tree stage's database with a global route
of its own (placement estimate -72.4 ps, global route -275.4 ps, 585
endpoints below zero) gave the classes of the first line:

- The tournament's first stage: 160 endpoints, worst ``a_deadline[1][13]``
  at -275 ps from ``group_select[4]``. The two registers stand about 250 um
  apart, at (77.8, 240.8) and (115.0, 492.2) um, with 238 ps of wire on one
  placement buffer.
- The dispatcher's entry clock-gate enables from ``pending_entry``, worst
  -178 ps.
- The links' down-spine registers from ``u_loader.release_entry``, worst
  -144 ps.
- 107 endpoints from ``u_reset_sync.test_rst_n``, worst -88 ps, since the
  synchronizer now stands at the west edge and its loads along the spine.

The input hold chains, sized after the clock edits as planned, grew from 4 to
46 inputs. Each chain is inserted at its pin and then legalized. Between the
two reports around that step, which also hold the stage's fresh global
route, the setup total of the top grew about sixfold and the hold total about
thirteenfold. Which of the two did it was not separated.

What is next
------------

- Keep the clock controller's root gates at the pins, but release the reset
  synchronizer, or give its output a placed buffer tree, so that reset paths
  do not cross the spine.
- Find why 46 scan inputs need hold chains, and place the chains along the
  route to their loads instead of at the pin. On the tree stage's database,
  with placement estimates and both corners loaded, 23 scan inputs already
  missed hold, 19 of them into tiles 5 to 7 of the east column, worst
  ``scan_in[48]`` at -193.6 ps into ``u_tile_6/scan_in[0]``. The tree
  stage's hold repair had left them (hold WNS -0.167 ns there).
- The tournament's first stage needs its group select beside its deadline
  registers, in placement or in the RTL.

The global route stage was stopped after 4 h 47 min, still in the repair that
follows the ``grt:`` report, which it had reached after about 3 h (the stage
took about 1 h 50 min on the previous layout). It wrote no database, and this
layout was not routed.
