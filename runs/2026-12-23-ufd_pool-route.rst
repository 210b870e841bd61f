Top from synthesis to GDS
=========================

The top rebuilt from synthesis against the placed abstract of run
``2026-12-23-ufd_tile-route-3`` (10 threads through placement), then its
clock tree and global routing against that run's routed views (8 threads).
The clock tree stage carries the fixes judged in
``2026-12-23-ufd_pool-cts-trial``. Detailed routing ran on 14 threads and
the top reached GDS at the end of the session; no sign-off run followed.

.. image:: 2026-12-23-ufd_pool-route.png

(The globally routed database drawn by ``flow/tcl/report.tcl`` with
``STAGE=grt``, reduced to 64 colours: tiles, memories in the south-west
pocket, the spine, the M8 and M9 grid and the bumps. Global routes are not
drawn.)

Placement
---------

::

    floorplan: die 184.464 x 530.280 um, spine 49.120 um, cells 9079 um2, memories 7256 um2
    floorplan: utilization 52.3% of the free area
    scan: 50 chains of 322 or 323 flops, 50 test_mode gates, 55764 um of chain links by distance
    place: 51019 cells, 9630.5 um2, 6.6% SLVT
    worst slack max 9.351

Clock tree
----------

::

    balance: top registers at 827.1 ps, tiles at 504.5 to 649.2 ps with 197.2 ps of insertion delay, at SS
    balance: fabric registers at 686.9 ps and core registers at 1082.1 ps on shift_ph0 at SS, 20 delay buffers at the fabric tree's root
    balance: u_context_store.g_macro\[0\].u_ram.u_macro/clk from clknet_leaf_44_g_tile\[0\].u_link.clk at 690.5 ps through 2 repeaters and 0 delay buffers, reached at 776.3 ps, 50.8 ps ahead of the registers
    tree: setup WNS -0.234 ns, TNS -12.312 ns, hold WNS -0.585 ns, TNS -114.129 ns

Every memory clock pin is now reached 44 to 57 ps ahead of the register mean.
The first attempt of the stage stopped in hold repair:

::

    [INFO RSZ-0046] Found 9731 endpoints with hold violations.
        final |      16 |   12678 |            0 |    +1.3% | -420.267 | -21201.695 | u_tile_5/scan_in[6]
    [ERROR RSZ-0060] Max buffer count reached.

The scan inputs of pairs 1 to 3 count from the pair clock muxes' flops next
to the divider, and the tiles' chain flops see their phase about 0.6 ns later
at FF, which the repair left unfinished after 12,678 buffers. With the
buffer cap raised for the top, the repair still stopped at -0.42 ns on those
inputs:

::

    cts: 70522 cells, 11857.7 um2, 5.9% SLVT, 15361 hold buffers, 9.45% of cell area
    cts: setup WNS -0.001 ns, TNS -0.001 ns, hold WNS -0.422 ns, TNS -13.704 ns

Global route
------------

``flow/tcl/hold_ports.tcl`` now puts a chain of BUFx2 ahead of each input
that still misses hold by more than 50 ps, sized from its slack, before
global routing: 1,364 buffers on 50 scan inputs. Routing then had no
overflow (29.5% of the M2 to M7 resources in use).

::

    grt: setup WNS -0.049 ns, TNS -0.658 ns, hold WNS -0.073 ns, TNS -14.773 ns
    grt-repaired: 75267 cells, 12237.0 um2, 5.6% SLVT, 19867 hold buffers, 11.84% of cell area
    grt-repaired: setup WNS 0.010 ns, TNS 0.000 ns, hold WNS 0.004 ns, TNS 0.000 ns

Timing closes in the flow, but the 19,867 hold buffers are 11.84% of the
cell area against the specification's 8%. Most of them sit on direct links
between registers under different clock gates, where the tree builder leaves
100 to 200 ps of skew at FF (``2026-12-23-ufd_pool-cts-trial``). The next
step is a tree that balances the gated groups, not more repair.

Detailed route
--------------

The first detailed route ran on 8 threads and took 32 min 44 s for its first
iteration, with 27.8 GB of memory:

::

    [INFO DRT-0199]   Number of violations = 31513.
    [INFO DRT-0267] cpu time = 04:13:00, elapsed time = 00:32:44, memory = 27831.96 (MB), peak = 29311.06 (MB)

The tile's whole route took about four times its first iteration, so the top's route
would have needed about two hours. It was stopped and started again on 14
threads, with the stage's stamp then bound to that count. That run had not
finished when this record was first written. It then ended clean:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 17:14:13, elapsed time = 01:25:28, memory = 28582.14 (MB), peak = 33822.61 (MB)
    finish: 1445 nets renamed apart from instances of the same name
    final: 75267 cells, 12237.0 um2, 5.6% SLVT, 19867 hold buffers, 11.84% of cell area
    final: setup WNS -0.066 ns, TNS -0.741 ns, hold WNS -0.046 ns, TNS -18.784 ns

On the extracted wires the flow's own timing misses by 66 ps of setup and
46 ps of hold, so an ECO on the routed database comes next, then the top's
whole sign-off and the flat timing and clock phase scripts on the extracted
netlists.

The pool's scan shift simulation on the netlist of the globally routed
database stopped in Verilator, because ``insert_buffer`` had given some delay
buffers and their output nets one name (``fabric_clock_delay17684``), which
a Verilog module can't hold. ``flow/tcl/finish.tcl`` now renames such nets;
the tile has none. The netlist writer for the scan simulation does the same,
and with it the pool's run built, then sat at full CPU for 11 minutes with
no output. The scan benches now end at a watchdog and a wall-time limit, and
the pool's run then failed:

::

    chains: 114 chains, 114 traced, lengths 322 to 328, 37065 flops
    SCAN SHIFT FAIL: watchdog, the shift had not ended at 4687936

All 114 chains traced, but the bench's shift loop never ended: a loop
variable was declared with an initializer inside the static initial block,
so it was set once at time zero and never again. With the declaration and
the assignment apart, the pool's run passes through every chain of the
netlist of the globally routed top, in 19 s of wall time:

::

    chain 113: phase 0, 322 flops, not inverting, 71 bits compared, 0 mismatches, PASS
    SCAN SHIFT PASS: 114 chains, 392 shift edges

The tile's run on its routed netlist passes through its 8 chains.

Own checks on the globally routed top
-------------------------------------

::

    FAIL  shares-hold_buffers-ufd_pool: 19867 hold buffers, 1449.5 of 12244.3 um2 of cell area, 11.84% (under 8%)
    PASS  shares-slvt-ufd_pool: 4219 of 75433 cells SLVT, 5.6% (at most 25%)
    OPEN  floorplan-channels-ufd_pool: widest strip without rows beside 15 macros 10.04 um (at most 10 um)
    PASS  floorplan-bump_pitch-ufd_pool: 40 pads, 0 off the 50 um array, 0 on a taken site, 0 neighbours of one net
    OPEN  ir-func-VDD-ufd_pool: 2.79% (19.5 mV) at 195.0 mW from 20 feed points, fixed toggle rate 0.25 a core_clk cycle (1.25 times 0.2) (under 2.25%, the level's 1.8% share at 1x times 1.25)
    PASS  ir-func-VSS-ufd_pool: 1.89% (13.2 mV) at 195.0 mW from 20 feed points, fixed toggle rate 0.25 a core_clk cycle (1.25 times 0.2) (under 2.25%, the level's 1.8% share at 1x times 1.25)
    OPEN  ir-shift-VDD-ufd_pool: 2.86% (20.0 mV) at 159.0 mW from 20 feed points, fixed toggle rate 0.625 a shift_ph0 cycle (1.25 times 0.5) (under 2.25%, the level's 1.8% share at 1x times 1.25)
    PASS  ir-shift-VSS-ufd_pool: 2.16% (15.1 mV) at 159.0 mW from 20 feed points, fixed toggle rate 0.625 a shift_ph0 cycle (1.25 times 0.5) (under 2.25%, the level's 1.8% share at 1x times 1.25)

With the activity of the pool's scan shift simulation (below) in place of
the fixed rate, shift passes at both rails:

::

    PASS  ir-shift-VDD-ufd_pool: 1.52% (10.7 mV) at 82.7 mW from 20 feed points, build/scan/ufd_pool/shift/shift.saif, drop times 1.25 (under 2.25%, the level's 1.8% share at 1x times 1.25)
    PASS  ir-shift-VSS-ufd_pool: 1.24% (8.7 mV) at 82.7 mW from 20 feed points, build/scan/ufd_pool/shift/shift.saif, drop times 1.25 (under 2.25%, the level's 1.8% share at 1x times 1.25)

In shift each tile counts with the power of its own scan shift simulation
(``ir-ufd_tile-shift``, from ``build/scan/ufd_tile/shift/shift.saif``).
``signoff run --early`` on this database passes lock, taps, SDC,
constrained endpoints and exceptions in every mode.

The hold-buffer share script had counted only the repair's ``holdN``
buffers and read 11.03%. It now counts the delay chains ahead of the scan
inputs too. The IR figures rest on a fixed toggle rate, with each tile at
its own fixed-rate power (12.0 mW), not on the workload's activity.

