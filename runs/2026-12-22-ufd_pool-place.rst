Top through global placement
============================

First run of ``ufd_pool`` on the tile abstract of the previous tile run
(62.64 x 125.28 um, Liberty written from the placed tile without the port
driver). The top's synthesis gave 83,693 cells, 17,482 flops and 11,136 um2 of
standard cells besides the seven memories, against the plan's 18,000 cells
and 3,300 um2. Most of the flops are in the tile link stages (6,346), the
dispatcher (6,047, of which 2,560 are window stamps) and the register file
(2,711, three copies of the 32 deadline budgets). The locked limit of 36,000
cells for the top is therefore missed by more than twice.

The floorplan solved the spine at 50.85 um for 52.2% of the free area, a die
of 198.29 x 578.68 um::

    floorplan: die 198.288 x 578.680 um, spine 50.848 um, cells 11248 um2, memories 7256 um2
    floorplan: utilization 52.2% of the free area

Global placement ended at a density of 0.56 over the free area, with 9.6%
added by timing-driven buffering and 9.5% by routability inflation. Timing
after global placement, slow corner, ideal clocks::

    worst slack max -3858.108
    tns max -12205096.000

The worst paths start at ``test_mode`` with its shift-mode input delay (2.7
ns against shift_ph0) and end at core registers through the reset bypass,
for example ``u_regs.cfg_budget[397]``, at -3.0 ns. They exist only because
the flow SDC leaves ``test_mode`` free, and need an exception or case
analysis in that SDC. The next paths run from the synchronized core reset
(``u_reset_sync.u_sync.q``) through a buffer tree of fanout 55 to the same
registers. From ``core_rst_n`` itself the slack is -180 ps. Other groups:
the AHB read mux (``ahb_hwdata`` to ``u_regs.ahb_hrdata``) has 17 levels.

Detailed placement then failed its check::

    [WARNING DPL-0004] Placed in rows check failed (4405).
    [ERROR DPL-0033] detailed placement checks failed.

so ``build/ufd_pool/place.odb`` was not written. A check of the legalized
placement lists tap cells (``TAP_TAPCELL_ROW_*``) as not in rows, for example
at x = 132.41 um beside the east column. The taps had been inserted in the
rows of the channels, which the floorplan then covered with hard placement
blockages. The floorplan now cuts the rows 10 um beside each tile and 2 um
above and below it, before the memories are placed, and the blockages are
gone.

The second run also took a newer top RTL (57,754 cells, 16,284 flops, 8,660
um2 of standard cells), so the spine shrank to 42.64 um and the die to
190.08 x 578.68 um, again at 52.2%. The row check improved but still fails::

    [WARNING DPL-0004] Placed in rows check failed (437).
    [ERROR DPL-0033] detailed placement checks failed.

The remaining cells were not listed in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - cells after synthesis
     - 83,693
     - 57,754
   * - standard cell area after synthesis
     - 11,136 um2
     - 8,660 um2
   * - spine, die
     - 50.85 um, 198.29 x 578.68 um
     - 42.64 um, 190.08 x 578.68 um
   * - setup WNS after global placement, slow corner
     - -3.858 ns
     - -3.849 ns
   * - cells not in rows after legalization
     - 4,405
     - 437

Not built: the bump array on M9 (the grid ends in M9 straps every 25 um,
which are the supply pins for now), scan, the clock tree and hold.

Third run
---------

The taps that failed the row check stood under the keep-out, which carried a
placement blockage but kept its rows. The floorplan now shortens every row
that reaches into the 60 um square, puts hard blockages over the channels and
the gaps beside each tile, and sizes the outline from the cells less the
synthesis buffers. The flow SDC takes a false path from ``test_mode``, which
is static in every mode, and declares ahb_clk and shift_ph0 logically
exclusive at the fabric clock mux; both had made the flow time paths that no
mode has (the -3.8 ns above). The top RTL is the one after the area pass
(48,367 cells after synthesis) with all eleven bench runs passing. Detailed
placement is legal, and global routing on M2 to M7 shows no overflow::

    floorplan: die 184.896 x 561.400 um, spine 41.776 um, cells 7991 um2, memories 7256 um2
    place: 51760 cells, 8564.8 um2, 6.9% SLVT
    worst slack max -101.909
    tns max -517.095
    Total          5483538       1471909           26.84%             0 /  0 /  0

The worst endpoint is the ``syn_ready`` output against its 470 ps budget
(-102 ps). ``syn_ready`` is a register gated by the synchronized core reset,
and that reset net fans out to every synchronous reset of the top, so its
buffer tree sets the arrival. The next paths end at
``u_dispatcher.u_tournament.best_entry`` (-72 ps), the last stage of the
tournament. The milestone's mark of -59 ps is missed by 43 ps. The next run
takes ``syn_ready`` from a register with its own copy of the reset and splits
the tournament's last compare.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - cells after synthesis
     - 57,754
     - 48,367
   * - setup WNS, slow corner
     - -3.849 ns (global placement)
     - -0.102 ns (detailed placement)
   * - cells not in rows
     - 437
     - 0
   * - global routing overflow
     - not run
     - 0
