Scan capture simulation on the routed netlists
==============================================

The new capture simulation ran on the final netlists of runs
``2026-12-25-ufd_pool-route`` (top) and ``2026-12-24-ufd_tile-signoff-2``
(tile, the build of ``2026-12-24-ufd_tile-signoff``), read directly from
each level's ``final.v``. The layout was not rebuilt. Both levels ran on 4
threads, the top's Verilator build under the shared lock:

::

    make capture-sim-ufd_tile NUM_CORES=4 ufd_tile_CAPTURE_NETLIST=<tile final.v>
    make capture-sim-ufd_pool NUM_CORES=4 ufd_tile_CAPTURE_NETLIST=<tile final.v> \
      ufd_pool_CAPTURE_NETLIST='<top final.v> <tile final.v>'

Every chain was loaded with 328 pseudo-random bits, one capture was passed
and every chain was unloaded. At the top the pool's own clock controller gave
every pulse, and the testbench counted them at the muxes and the tile pins:

::

    CAPTURE PULSES PASS: top_clk at 20.0 21.0, u_tile_0 at 20.0 21.0, u_tile_1 at 20.0 21.0, ...,
      u_tile_7 at 20.0 21.0, fabric_clk at 24.0
    clock source u_test_control.g_core_mux[0].u_mux.u_output: 14412 flops
    clock source u_test_control.g_core_mux[1].u_mux.u_output: 5240 flops
    ...
    clock source u_test_control.u_fabric_mux.u_output: 1768 flops
    memory u_frame_unit.u_ram.u_macro: 1 reads (1 of a word not zero), 2 writes
    memory u_ring.g_macro[0].u_ram.u_macro: 1 reads (1 of a word not zero), 1 writes
    CAPTURE SIM PASS: 114 chains, 37140 flops, 37140 bits compared, 10789 changed by the capture,
      0 unknown, 37550 flop edges held by clock gates, 0 mismatches

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - bits compared
     - changed by the capture
     - mismatches
     - wall time
     - peak memory of one process
   * - ``ufd_tile``
     - 8
     - 2,620
     - 516
     - 0
     - 51 s with the build
     - 0.46 GB
   * - ``ufd_pool``
     - 114
     - 37,140
     - 10,789
     - 0
     - 3 min 53 s with the build
     - 3.0 GB

The expected state is the one that the netlist's own logic gives from the
loaded state, with the scan enables low. The registers could not be loaded
into the RTL by name, because synthesis recoded the tile's job phase as 12
one-hot flip-flops, left 90 tile flip-flops unnamed and merged equal
registers. The netlists' agreement with the RTL rests on sign-off's ``rtl``
and ``gatesim`` checks, which passed on both netlists in the runs above.

Fault runs
----------

``CAPTURE_SIM_FAULT=pulse`` drops one capture edge and must fail. On the tile
the testbench leaves out the pulse at cycle 21. At the top it forces the
``clk`` pin of ``u_tile_3`` low for that core cycle, so that pair 3 loses its
capture edge on one of its two tiles:

::

    ufd_tile: CAPTURE SIM FAIL: 8 chains, 2620 flops, 2620 bits compared, ..., 39 mismatches
    ufd_pool: CAPTURE PULSES FAIL: ..., u_tile_3 at 20.0, ...
    ufd_pool: mismatches in u_tile_3: 68
    ufd_pool: CAPTURE SIM FAIL: 114 chains, 37140 flops, 37140 bits compared, ..., 68 mismatches

A missing netlist stops make before the simulation, and the synthesized tile
netlist, which has no chains, fails the trace (``chain from scan_in[0] ends
after 0 flops``).

Not covered
-----------

One load pattern and one set of held inputs were run. The memories took part
only as the loaded state addressed them: one read and some writes in the
frame memory and in one ring memory, none in the context memories. The
controller's own flip-flops are left unknown in the expected state, and no
unknown reached a compared flip-flop. The simulation has no delays, so it
shows the controller's logic and the chains, while the clock arrivals within
a capture are the business of the timing checks. ``make signoff`` was not
run as a whole.
