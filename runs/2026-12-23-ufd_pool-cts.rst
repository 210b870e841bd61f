Top placement on the routed tile and its clock tree
===================================================

The top was synthesized and placed again on the views of the routed tile (run
``2026-12-23-ufd_tile-route``), then its clock tree was built with
``flow/tcl/cts.tcl`` in sessions of their own on that placed database. The
tree stage was run up to the balancing step and timed there. Repair after the
tree, routing and finish were not run on the top.

Placement
---------

::

    floorplan: die 184.896 x 561.400 um, spine 41.776 um, cells 7991 um2, memories 7256 um2
    floorplan: utilization 52.3% of the free area
    place: 51754 cells, 8559.1 um2, 7.0% SLVT
    worst slack max -186.683
    tns max -2690.182

With ideal clocks the worst endpoint is ``syn_ready`` (-187 ps), then the
dispatcher's tournament result (-107 ps). The tile's routed view now carries
its clock-to-output and setup arcs with 185 to 238 ps of insertion delay, which
an ideal top clock does not offset, so the link paths read worse than in run
``2026-12-22-ufd_pool-place-3`` (-102 ps, TNS -0.5 ns).

Clock tree
----------

The first tree, built with the memories' clock pins held out and everything
else left to the tree builder, put the top registers at 1,245 ps of latency at
SS. The builder balances every sink of a clock against the deepest branch
behind the clock muxes, and its latency balancing inserted 334 delay buffers.
Most of them form chains in front of the clock controller's own registers and
the divider, so the shift phases ran about a nanosecond late against core_clk:

::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 161 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 334
    1585.777 source latency u_test_control.g_core_mux[1].u_mux.func_on$_DFF_NN1_/CLK ^

``set_cts_config -delay_buffer_derate 0`` did not stop the balancing. Holding
the controller's registers out of the tree on a net of their own made
``clock_tree_synthesis`` crash in ``TritonCTS::separateMacroRegSinks``. The
stage now removes the delay buffers ahead of the clock muxes (on core_clk,
ahb_clk and the four phases) after the tree is built, 178 of 300 on this
placement. The memories and tiles are then balanced from the latencies of the
built tree:

::

    balance: 178 delay buffers taken out ahead of the clock muxes
    balance: top registers at 1118.0 ps, tiles at 760.9 to 912.9 ps with 211.9 ps of insertion delay, at SS
    balance: u_tile_3 355.9 ps early, 18 delay buffers
    balance: u_ring.g_macro\[0\].u_ram.u_macro/clk on clknet_4_0_0_g_tile\[0\].u_link.clk_regs at 1072.4 ps, 45.6 ps ahead of the registers

Every tile came out 205 to 357 ps early and got 10 to 18 BUFx12 in front of
its clock pin. Every memory clock pin sits 42 to 50 ps ahead of the mean
register latency. The top registers' latency of about 1.1 ns is mostly the
600 um (Manhattan) from the ``core_clk`` pin on the west edge of the pocket to the clock
muxes, which placement put near the north end of the spine, and the tree's own
balancing of the gated branches.

Timing after the tree
---------------------

Timed in the tree stage's session on the balanced tree with the flow SDC (SS
setup, FF hold, before any repair):

::

    tree: setup WNS -0.821 ns, TNS -1939.104 ns, hold WNS -1.091 ns, TNS -10993.871 ns
    max: 5332 violating endpoints: none->core_clk 80 shift_ph0->core_clk 5055 ... core_clk->shift_ph0 191 ...
    min: 22074 violating endpoints: ahb_clk->ahb_clk 770 core_clk->core_clk 3305 shift_ph0->core_clk 728 core_clk->shift_ph0 15704 shift_ph0->shift_ph0 1153 ...

Nearly all misses are between core_clk and shift_ph0 at the registers behind
the top's clock mux. The flow SDC leaves ``test_mode`` free, so both clocks
reach those registers, and once the clocks are propagated the path through the
divider and the mux's test branch is several hundred ps longer than the path
through its functional branch. No mode has these paths, since each mux passes
one clock at a time. The flow SDC already declares ``ahb_clk`` and
``shift_ph0`` logically exclusive for the fabric registers. Timed afresh on
the same tree with ``core_clk`` and ``shift_ph0`` to ``shift_ph3`` declared the
same way in a scratch copy of the flow SDC, the top is within reach of repair:

::

    fresh: setup WNS -0.219 ns, TNS -8.090 ns, hold WNS -0.499 ns, TNS -298.992 ns
    max: 235 violating endpoints: none->core_clk 80 core_clk->core_clk 152 shift_ph0->shift_ph1 3
    min: 8280 violating endpoints: ahb_clk->ahb_clk 765 core_clk->core_clk 3305 shift_ph0->shift_ph0 4210

The 80 endpoints without a launching clock start at an input that has no
clock, as ``core_rst_n`` to ``syn_ready`` does under its ``set_max_delay``.

The worst setup misses that remain in the flow SDC's core_clk group are
clock-gate enables, such as ``g_tile[4].u_link.u_down_spine_gate`` (-821 ps,
launched on shift_ph0), and the frame unit's bypass registers (-770 ps), both
among the core_clk and shift_ph0 paths above.

An earlier variant that removed the shift phases while the tree was built and
read the SDC again afterwards also lost the SDC's exclusive ahb_clk and
shift_ph0 groups in that session (1,054 extra setup misses from ahb_clk to
shift_ph0), so the phases are now left in place.

Not run: repair after the tree, global and detailed routing, finish and the
top's sign-off. Repair against the flow SDC as it stands would chase the
core_clk and shift_ph0 paths above.
