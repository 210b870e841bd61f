Top at four rounds, clock tree
==============================

The clock tree stage of the top (``flow/tcl/cts.tcl`` with
``cts_memories.tcl`` and ``cts_balance.tcl``) on the placement of run
``2026-12-23-ufd_pool-place-2``, with the routed tile's views of run
``2026-12-23-ufd_tile-route-2`` (12 threads). Setup is repaired at SS and hold
at FF.

Tree and balance
----------------

::

    balance: 157 delay buffers taken out ahead of the clock muxes
    balance: top registers at 787.7 ps, tiles at 499.6 to 641.5 ps with 195.0 ps of insertion delay, at SS
    balance: u_tile_0 284.9 ps early, 14 delay buffers
    balance: u_tile_3 146.2 ps early, 7 delay buffers
    balance: u_ring.g_macro\[0\].u_ram.u_macro/clk on clknet_3_0_1_g_tile\[0\].u_link.clk_regs at 726.4 ps, 61.2 ps ahead of the registers
    tree: 55108 cells, 10686.4 um2, 7.4% SLVT, 0 hold buffers, 0.00% of cell area
    tree: setup WNS -0.254 ns, TNS -52.188 ns, hold WNS -0.529 ns, TNS -366.498 ns

The top registers sit 788 ps after the clock pin at SS. The tiles were
balanced to them with 7 to 14 delay buffers ahead of their clock pins, and the
memory clock pins hang on taps about 60 ps ahead of the registers, as the
hold plan asks.

Repair
------

::

    [INFO RSZ-0094] Found 922 endpoints with setup violations.
    [INFO RSZ-0046] Found 12970 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -532.077 | -364869.000 | u_tile_5/scan_in[1]
        final |      15 |   11261 |            0 |    +1.6% | -474.129 | -250348.047 | u_tile_5/scan_in[1]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts: 69970 cells, 11774.9 um2, 6.0% SLVT, 14821 hold buffers, 9.19% of cell area
    cts: setup WNS 0.019 ns, TNS 0.000 ns, hold WNS -0.474 ns, TNS -249.340 ns

Setup closes after the tree. Hold does not, and the 14,821 hold buffers are
9.19% of the cell area, against the specification's 8%. The worst hold paths
run from the scan input pins straight into the tiles' chain inputs: the pins
switch at the phase clock's source, while the tiles' clock pins see their
phase 640 to 830 ps later. The scan pins are specified against ``scan_clk``
at the pin, which leaves the die after the same tree, so the flow's input
delay against the source clock asks more hold than the tester needs. The next
step is to constrain the scan inputs against ``scan_clk`` as the interface
specification gives it, which removes most of these buffers, and to shorten
the 788 ps of top latency (the clock controller sits far from the
``core_clk`` pin).

A first attempt at this stage, before the scan enable registers got their
hold exception in the flow SDC, met -670 ps of hold at the scan flops' SE
pins (TNS -1,811 ns), from the controller's early register into the late
tree, and was stopped.
