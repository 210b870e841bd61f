Top global route stage in two parts, with hold repair on read-back parasitics
=============================================================================

The top's global route stage ran on the tree database of run
``2026-12-26-ufd_pool-rebuild-4``, split in two parts with a database
between them (commit ``7f41264``):

- ``ufd_pool-grt-setup`` (``route_global_setup.tcl``): the top's steps ahead
  of global routing, the stage's global route, slew repair and setup
  repair, ending in ``grt_setup.odb``;
- ``ufd_pool-grt`` (``route_global_hold.tcl``): hold repair with every net
  on its global route's parasitics, written to SPEF and read back, and only
  the nets that the repair changes estimated from placement; then the tile
  input delay cells and the database for detailed routing.

The tile keeps ``route_global.tcl``; its global route stage is unchanged
(its stamp still matches at 8 threads).

First part
----------

``make -f flow/flow.mk ufd_pool-grt-setup NUM_CORES=8 -o ufd_pool-cts -o ufd_tile-abstract -o ufd_tile-views -o ufd_tile-place``,
02:50 to 06:01 (3 h 11 min). Its steps are those of run
``2026-12-26-ufd_pool-grt``, and every figure up to the setup repair equals
that run's:

::

    stage time: steps ahead of the clock edits done at 02:55:57
    grt-clocks-before: setup WNS -0.650 ns, TNS -99.775 ns, hold WNS -0.590 ns, TNS -30.933 ns
    stage time: first global route done at 03:08:53
    stage time: setup repair done at 03:55:40
    stage time: clock edits done at 03:57:01
    grt-clocks-cuts: setup WNS -0.058 ns, TNS -0.207 ns, hold WNS -0.263 ns, TNS -41.546 ns
    stage time: long-wire cuts done at 03:58:45
    hold ports: 362 buffers on 36 inputs
    [INFO GRT-0303] Global routing runtime = 00:28:52      (28 extra iterations)
    grt: setup WNS -0.683 ns, TNS -432.802 ns, hold WNS -0.352 ns, TNS -105.664 ns
    [INFO RSZ-0038] Inserted 339 buffers in 219 nets.
    setup repair: -213.0 ps (1,169 endpoints) to -120.5 ps (274 endpoints),
      the worst g_tile[6].u_link.u_down_spine_gate.u_icg/ENA
    grt-setup: 68093 cells, 12517.9 um2, 9.5% SLVT, 5227 hold buffers, 4.16% of cell area
    grt-setup: setup WNS -0.138 ns, TNS -5.404 ns, hold WNS -0.353 ns, TNS -107.239 ns

The last line is read after the repair's cells were legalized and their
nets routed again incrementally.

Second part, first try: every net routed again after the hold repair
--------------------------------------------------------------------

Read back from SPEF, with the 893 nets that bear an instance's name renamed
first, the database read setup -132 ps and hold -354 ps, against -138 ps and
-353 ps on the global route's own estimate. From the end of reading the
database (06:06:10) to the end of the hold repair (06:28:39) took 22.5
minutes, the SPEF written and read back among them:

::

    grt-setup-spef: setup WNS -0.132 ns, TNS -4.613 ns, hold WNS -0.354 ns, TNS -108.843 ns
    [INFO RSZ-0046] Found 4492 endpoints with hold violations.
        0 | ... | -353.546 | -108842.562 | g_tile[0].u_link.up_spine_inverted[53]$_DFF_P_/SI
    final | ... |    6.025 |       0.000 | g_tile[0].u_link.up_spine_inverted[53]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 4184 hold buffers.

Since an incremental route begun after the repair had stopped with a
segmentation fault in a trial on the tree stage's database, this try routed
every net again. That route undid the setup repair's work:

::

    grt-hold: 75037 cells, 13226.5 um2, 8.6% SLVT, 12171 hold buffers, 9.29% of cell area
    grt-hold: setup WNS -0.520 ns, TNS -157.236 ns, hold WNS -0.226 ns, TNS -14.969 ns

The try was stopped in its tile input step. Its log is not kept in the tree.

Second part, second try: hold repair inside an incremental route
----------------------------------------------------------------

The second try (``make -f flow/flow.mk ufd_pool-grt NUM_CORES=8 -o ufd_pool-grt-setup ...``,
from 07:13) reads ``grt_setup.odb`` again and runs the same repair inside an
incremental global route, which takes in the nets that the repair makes and
routes only the changed nets when it ends. A trial of this order on the
routed tile's database (``grt.odb`` of run ``2026-12-26-ufd_tile-rebuild``,
hold margin 20 ps) inserted 832 hold buffers, ended its incremental route
without a fault, and read setup +6 ps and hold +18 ps on the global route
afterwards.

The hold repair made the same 4,184 buffers as in the first try and ended at
07:39:21; its incremental route ended at 07:42:56, and the stage wrote
``grt.odb`` at 07:44:

::

    grt-hold: 75037 cells, 13226.5 um2, 8.6% SLVT, 12171 hold buffers, 9.29% of cell area
    grt-hold: setup WNS -0.138 ns, TNS -10.067 ns, hold WNS 0.003 ns, TNS 0.000 ns
    hold tile inputs: pass 0, 94 pins under 30.0 ps
    hold tile inputs: pass 1, 1 pins under 30.0 ps
    [INFO ANT-0002] Found 0 net violations.
    grt-repaired: 75140 cells, 13233.4 um2, 8.6% SLVT, 12266 hold buffers, 9.33% of cell area
    grt-repaired: setup WNS -0.138 ns, TNS -10.067 ns, hold WNS 0.003 ns, TNS 0.000 ns
    Clock core_clk
    -1300.989 target latency g_tile[0].u_link.up_spine_inverted[53]$_DFF_P_/CLK ^

Setup kept the first part's -138 ps, and hold met on the global-route
wires. The hold cells take 9.33% of the cell area, over the requirement of
under 8%, and that register's clock arrives 1.30 ns after the edge, where
the register tree was at 783 ps at SS after the tree stage.

Findings
--------

The hold misses that the stage repairs come mostly from the clock tree, not
from the data paths. The worst, ``g_tile[0].u_link.up_spine_inverted[53]``
at -352.8 ps at FF, was read on ``grt_setup.odb`` with its global route's
estimate: its capture clock passes
``clkbuf_2_2_0_g_tile[0].u_link.u_up_spine_gate.gated_clk`` (BUFx12,
118.7 fF) and arrives at the input of ``clock_leaf_273`` with a slew of
about 1.2 ns, so that leaf's arrival is 461 ps after its parent's. That
net's five loads are leaf copies that the clock leaf step placed at the
centres of register groups along the spine, all fed from the parent's
net. On the tree stage's database, before that step, the same path read
-3 ps on the placement estimate and +27 ps on a global route.

A count on ``grt_setup.odb`` with its global route's estimate found 51
clock nets with a load over 100 ps of slew at SS (limit 60 ps at TT at
sign-off). The worst:

::

    clknet_2_2_0_g_tile[0].u_link.u_up_spine_gate.gated_clk   5 loads  1203 ps at clock_leaf_273/A
    u_test_control.g_core_mux[1].u_mux.func_gated             1 load    773 ps at ...u_output/A
    clknet_1_1_0_u_dispatcher.taken_clock                     9 loads   658 ps at clock_leaf_238/A
    clknet_3_6__leaf_g_tile[3].u_link.u_buffer.g_entry[6].entry_clock  6 loads  441 ps
    clknet_3_6__leaf_g_tile[3].u_link.u_buffer.g_entry[3].entry_clock  6 loads  392 ps
    net25645                                                  1 load    389 ps at ...g_core_mux[2].u_mux.u_output/A

The global route also puts much of the tree on the thin layers. Its guides
on ``grt_setup.odb`` give the 3,995 clock nets about 17,000 um on M2 and
31,000 um on M3, against 19,000, 25,000, 4,000 and 4,000 um on M4 to M7,
although the stage sets the clock layers to M4 to M7; 1,911 of those nets
have an M2 or M3 guide longer than one cell. The tree builder estimates its
wires as M5 (19 ohm/um, ``cts.tcl``). Which nets the global router takes
for clock nets was not looked up.

The same count on the tree stage's database (``cts.odb``), globally routed
on its own before any of the stage's steps, found 37 clock nets over
100 ps of slew at SS, the worst 236 ps
(``clknet_1_0_0_u_dispatcher.g_entry_state[16].u_entry.entry_clock``), and
1,780 of its 3,796 clock nets with M2 or M3 guides longer than one cell
(about 17,000 um on M2 and 33,000 um on M3). The tree thus reads slow on
the global route before the stage's steps, and the clock leaf step's
copies, fed from their parents' nets, make the worst nets (1.2 ns on tile
0's up spine, 658 ps on the dispatcher's taken clock).

Neither the slew repair nor the setup and hold repair change a clock net,
so a layout built on this tree carries these slews into detailed routing,
and the hold repair pads thousands of paths against them (4,184 buffers,
hold cells from 4.16% to 9.29% of the cell area in the first try, against
the requirement of under 8%). The next layout needs the clock nets above
the leaves buffered on the first global route's estimate, with the stage
failing while any clock pin stays over its limit, before the hold repair
is worth running. Detailed routing of this database was not started.

Not run: detailed route, grid, ECO, final stage, whole sign-off and own
checks of this layout.
