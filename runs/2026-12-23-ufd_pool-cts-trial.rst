Top clock tree, trial trees without repair
==========================================

Three trial runs of the top's tree and balance steps on the placement of the
new top build (``2026-12-23-ufd_pool-cts-3`` starts from the same
placement), with the tile views of run ``2026-12-23-ufd_tile-route-2``, four
threads each, stopped before repair. They judged the causes of the 14,821
hold buffers of run ``2026-12-23-ufd_pool-cts-2`` and the fixes that went
into ``flow/tcl/cts_balance.tcl``.

Causes in run 2026-12-23-ufd_pool-cts-2
---------------------------------------

Worst hold paths at FF after its repair, read on its database:

::

    u_regs.hold_budget_inverted[399] -> u_regs.cfg_budget[399]    shift_ph0   -325.4 ps
      launch clock at 423.0 ps (fabric tree), capture clock at 991.2 ps (core tree)
    u_ingress.ring_write_data[0] -> u_ring.g_macro[0].u_ram.u_macro   -130.7 ps
      memory clock pin reached at 733.2 ps with 433.8 ps of slew, 192.7 ps of wire
    u_context_store.read_data[29] -> u_loader.gap[0]                 -136.6 ps
      launch 490.3 ps behind a clock gate, capture 689.2 ps on the register tree

- In shift the fabric registers run on shift_ph0 behind the fabric clock mux
  and the core registers behind theirs. The fabric tree is short, the core
  tree is delayed to the tiles, so the configuration copy and the status
  snapshot missed hold by up to 0.4 ns on some 800 endpoints.
- Four memory clock pins had been joined straight to one tap several hundred
  um away, so they were clocked after the registers instead of 50 ps ahead.
- The scan inputs of pairs 1 to 3 count from the mean arrival of the top's
  own registers on their phase, which are the pair clock muxes' flops next to
  the divider (377 ps at SS), while the tiles' chain flops see the phase
  about 1 ns after the source. The sign-off limits time scan pins against
  that mean, so these 48 inputs keep a hold need of about 0.5 ns at FF.
- The tree builder balances clock-gated groups against the free register
  tree coarsely: 100 to 200 ps at FF between a gate's registers and the
  registers they feed.

Fixes and trial figures
-----------------------

The fabric tree now gets delay buffers at its root until its shift_ph0 mean
matches the core registers', and each memory clock pin is fed from a tap
through repeaters every 60 um.

::

    balance: fabric registers at 686.9 ps and core registers at 1082.1 ps on shift_ph0 at SS, 20 delay buffers at the fabric tree's root
    balance: u_ring.g_macro\[1\].u_ram.u_macro/clk from delaynet_51_core_clk at 722.1 ps through 3 repeaters and 0 delay buffers, reached at 855.1 ps, -28.0 ps ahead of the registers

============================  ==============  ==============  ===============
before repair, FF              cts-2 tree      trial A         trial C
============================  ==============  ==============  ===============
tree options                   stock           stock           -no_insertion_delay
top register mean at SS        788 ps          827 ps          671 ps
setup WNS at SS                -0.254 ns       -0.234 ns       -0.077 ns
hold WNS                       -0.529 ns       -0.586 ns       -0.445 ns
hold TNS                       -366.5 ns       -142.3 ns       -198.5 ns
hold endpoints missed          12,970          11,757          11,966
============================  ==============  ==============  ===============

Trial B (``-balance_levels``) built the same tree as trial A. Hold TNS fell
to 39% of the earlier tree's with the two fixes. The memory repeater stages
took about 43 ps each at SS, not the 19 ps first assumed, so the memories
were still reached 13 to 99 ps after the registers. The tap choice now
counts 43 ps a stage. The tree options stay stock, because
``-no_insertion_delay`` shortened the latency but left more hold TNS. Most of
the remaining endpoints miss by 10 to 60 ps between clock-gated groups, so
the top's hold repair now keeps 6 ps of margin at the tree and 5 ps at global
route in place of 12 and 10.
