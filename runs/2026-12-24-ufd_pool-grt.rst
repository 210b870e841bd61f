Top with chains in clock-leaf order, through global routing
============================================================

The top was rebuilt from the netlist of run ``2026-12-23-ufd_pool-route-3``
(the same RTL and synthesis) with two changes to the flow: after the tree,
each of the top's 50 chains is put in order of its flops' clock leaves
(``flow/tcl/scan_reorder.tcl``), and after global-route repair the tile input
pins are held to 30 ps of hold margin (``flow/tcl/hold_tile_inputs.tcl``).
The setup margin at global route was 40 ps. The tile was rebuilt from
synthesis and came out as in run ``2026-12-23-ufd_tile-signoff-2`` (26,146
cells, flow setup +13 ps and hold +10 ps), and its whole sign-off passed
again on this session's build. This run stopped after global routing; it
served to measure the chain order and to find the causes below before the
top was rebuilt.

Chain order
-----------

::

    scan reorder: 50 chains, 13070 links between clock leaves before, 3368 after, 246 unloaded buffers removed
    tree: setup WNS -0.309 ns, TNS -56.328 ns, hold WNS -0.525 ns, TNS -67.091 ns
    cts: 60450 cells, 11271.1 um2, 7.2% SLVT, 4237 hold buffers, 3.82% of cell area
    grt-repaired: 62274 cells, 11460.5 um2, 7.2% SLVT, 5864 hold buffers, 5.05% of cell area
    grt-repaired: setup WNS 0.025 ns, TNS 0.000 ns, hold WNS -0.023 ns, TNS -0.037 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-23-ufd_pool-grt-3``
     - this run
   * - hold TNS before repair, at the tree
     - -142.3 ns on the trial tree
     - -67.1 ns
   * - hold buffers after global-route repair
     - 10,605 (8.98% of cell area)
     - 5,864 (5.05%)
   * - flow setup and hold after global-route repair
     - -8 ps, +3 ps
     - +25 ps, -23 ps

The 246 buffers removed had driven only chain links.

Causes found on this database
-----------------------------

The run's clock tree and global-route databases were timed in the mode
constraints with placement parasitics, and each finding went into the next
build:

- Eight leaf nets of the dispatcher's gated groups (``staged_clock``,
  ``taken_clock``, ``a1_clock``) reached 166 ps of clock slew at TT, against
  60 ps, with BUFx24 leaves driving 10 to 19 registers spread over the spine.
  Their loads are now split under their own BUFx12 (``flow/tcl/clock_leaves.tcl``).
- In shift, the clock muxes' sample flops and test-gate enables missed hold
  at SS by up to 288 ps. They are fed from core_clk registers and clocked by
  a phase that arrives through the divider, and the flow SDC keeps core_clk
  and the phases apart, so no repair saw them. Each now gets a chain of HB4
  delay cells (``flow/tcl/hold_controller.tcl``); on this tree the chains
  gave +18 to +95 ps of hold and kept at least 160 ps of setup.
- In capture, the fabric registers missed hold at SS by up to 377 ps from
  the core registers (the status snapshot and the copy acknowledge), since
  the fabric runs on shift_ph0 while the core runs on core_clk. The capture
  constraints now take no hold on these paths, because the controller gives
  the fabric its pulse at least one core cycle after the core's last, which a
  new assertion checks.
- Delay cells put at the chain inputs of tile 3 met a 625 ps slew from the
  long nets of the chain ports. The chain inputs are left out of the tile
  input margin.
- The own IR check (fixed toggle rate, drop at 1.25 times) read VDD 25.6 mV
  (3.66%) at the frame memory, which stands under a VSS bump, and 19.6 mV in
  the north-east corner beside the keep-out. M8 straps of 2 um at a 6.4 um
  pitch, in place of 1.6 um at 10 um, gave 15.1 and 12.5 mV on the same
  placement.
