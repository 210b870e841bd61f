Rebuild of both levels with the closure changes, stopped at global route
========================================================================

Both levels were rebuilt from the committed tree after this session's
upstream changes: the outlines fixed at freeze and 9.99 um channels, the
clock controller's divider and the dispatcher's decision clear in the RTL,
the frame unit held beside its memory for global placement, the top tree
balanced at its gates and leaves with clock pins moved only onto leaf nets
and the down-spine chains capped at 25 ps, input hold chains sized after the
clock edits, and the ECO stage in the chain. The tile finished; the top was
stopped in its global route stage, because its tree came out far slower than
either trial that the change was taken from.

Tile
----

The tile's outline and placement came out as before (the floorplan script's
fixed outline gives the same die, 53.4% utilization). Its ECO stage first
resized or added 3 cells for the hold margin of 10 ps and routed 6 nets. A
whole sign-off of that tile (``signoff run signoff/ufd_tile.toml -j 12``,
15 min) passed 25 checks and failed routing and drc on 7 and 2
corner-spacing markers at those nets, the same kind that the top's ECO left
(run ``2026-12-25-ufd_pool-eco``). The ECO stage now writes a level without
edits of its own unchanged when it meets timing and its limits on its
extracted wires, which the tile does:

::

    eco-routed: setup WNS 0.015 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
    eco: the level meets timing on its extracted wires, nothing to repair
    final: 26146 cells, 3499.2 um2, 16.9% SLVT, 838 hold buffers, 1.75% of cell area

On this final tile, ``signoff run signoff/ufd_tile.toml -j 12 --only
routing,drc,lvs,slack,clocks,electrical`` passed all six (5 min). The other
25 checks passed in the whole run on the variant with the 3 ECO cells, whose
netlist differs from this one only in those cells; no whole run has been
made on this final tile.

Top
---

::

    floorplan: die 184.896 x 530.280 um, spine 49.572 um, cells 9211 um2, memories 7256 um2
    frame unit: 727 registers held in 61 lines, (58.5, 33.2) to (90.3, 66.2)
    place: 54232 cells, 10019.5 um2, 7.4% SLVT          worst setup -84.0 ps
    balance: registers' tree at 994.3 ps at SS, 2 branches raised, 205 of 549 gates and leaves delayed by 282 buffers
    cts: setup WNS -0.155 ns, TNS -2.166 ns, hold WNS 0.004 ns (54 endpoints left, worst the down-spine gate enables)
    grt-clocks-before: setup WNS -0.693 ns, TNS -153.905 ns, hold WNS -0.243 ns
    eco clocks: 121 port registers of core_clk, mean arrival 1339.9 ps at SS in func
    eco clocks: down-spine gate enables -108 to -298 ps before, -71 to -277 ps after one buffer each

.. list-table::
   :header-rows: 1

   * - figure
     - tree trial (run ``2026-12-25-ufd_pool-cts``)
     - frame-unit trial (run ``2026-12-25-ufd_pool-place-frame``)
     - this rebuild
   * - register tree's mean at SS
     - 786.1 ps
     - not balanced
     - 994.3 ps
   * - setup WNS after the tree stage
     - -7 ps
     - +15 ps
     - -155 ps
   * - port registers' mean at global route
     - not run
     - not run
     - 1339.9 ps (886.1 ps in run ``2026-12-24-ufd_pool-grt-2``)

The two changes had each been tried on the previous placement, the tree
balance on the old frame-unit placement and the frame-unit placement with the
old tree. Together, and with the RTL changes, the register tree sits about
200 ps later than in the tree trial, and the down-spine gate enables, whose
chains the balance now caps at 25 ps, miss by up to 298 ps on the first
global route. The global route stage was stopped after its clock edits,
because its repair would have started from 154 ns of total negative slack.

Cause
-----

The tree builder reports the root net ``core_clk``, from the pin to the five
clock muxes, at 606.6 um of average sink wire, against 66.8 um in the tree
trial. Global placement moved the whole clock controller to the north end of
the spine, about 480 um from its pins on the west edge of the pocket:

.. list-table::
   :header-rows: 1

   * - cells
     - run ``2026-12-25-ufd_pool-eco`` (old placement)
     - this rebuild
   * - ``u_test_control.g_core_mux*`` (70)
     - x 31.9 to 103.5, y 10.8 to 440.9 um
     - x 68.3 to 124.6, y 512.7 to 528.7 um
   * - ``u_test_control.u_phase*`` (4)
     - y 7.8 to 20.5 um
     - y 526.2 to 527.6 um
   * - ``u_reset_sync*`` (6)
     - y 53.2 to 55.6 um
     - y 514.4 to 519.5 um
   * - ``core_clk`` and ``core_rst_n`` pins
     - (0, 41.4) and (0, 59.9) um
     - the same

Every clock of the top and the tiles therefore starts with about 500 um of
wire ahead of its tree. The frame-unit trial already showed the reset
synchronizer 450 um from its pin. The fix is to hold the clock controller
beside its pins for global placement as the frame unit is held, and to check
the root net's length at the tree before routing. The stage logs of this run
were kept outside the repository.
