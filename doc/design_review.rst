Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults that they could show with a
failing case. A second reading of the plan added cases S1 to S5, and a review
of the dispatcher change that ends a PREEMPT decision with its staged job
added D1 to D6. The table gives each case, its severity, the fix or the reason
for none, and the test or run that covers it. Runs named ``+test=...`` are
testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight tiles finish together. With a single frame read port and a grant
       sent back to the tiles, the eighth update lands at +11 or later, beyond
       the six cycles allowed, and unequal pipe depths put two reads on one
       port in one cycle.
     - serious
     - FRAME beats never stall. An equal-depth pipe from every tile ends in a
       pending register per tile, and reads of a row xor its pending delta, so
       the update is visible at +3. Drains write the memory by +11.
     - ``+test=frame_port``, and an RTL assertion in the frame unit on
       visibility from the pending register on
   * - R2
     - At D = 6 the saved state with an 8-bit cluster size runs into the carry
       rows of the context slot.
     - serious
     - The union keeps every parent pointer at its root, so neither size nor
       rank is stored. The saved state is derived field by field for D = 4, 5
       and 6 and needs at most 21 of the 30 rows.
     - Saved state table in the specification. ``+test=preempt`` compares
       preempted results with unpreempted ones.
   * - R3
     - After CARRY a tile idles about 16 cycles for dispatch, ring reads and
       the JOB beats, which leaves too little of the 288 cycles per job.
     - minor
     - The loader stages the next JOB before a tile frees. The model reports
       the cycles per job at D = 4, 5 and 6 against the limit of 270.
     - model cycle report, and ``+test=workload`` prints cycles_per_job
   * - R4
     - The first die of 160 x 510 um gives the top 41% utilization, not 52%,
       and the tile estimate was low because the platform bars the xp cells.
     - serious
     - Tile and top areas are taken from synthesis. The spine width is solved
       from the free top area, and the die follows from it.
     - floorplan target check in CI (tile and top utilization)
   * - R5
     - Scan pins held to 2 ns in func and capture against a 1.176 ns clock
       fail, because case analysis on ``scan_en`` stops at the scan-enable
       register.
     - serious
     - Scan pin budgets apply in shift only. Enables, mux selects and scan
       outputs are gated with ``test_mode``, and capture false-paths the
       unobserved scan outputs with that reason.
     - ``signoff run --early`` on both levels in every mode, in CI. The
       whole sign-off of the routed top (run ``2026-12-23-ufd_pool-signoff``)
       still timed the scan inputs in func and capture into the tiles'
       chain inputs, whose views carry an unconditional setup arc, and
       missed by 1.501 ns. The setup from ``scan_in`` is now cut in both
       modes, where the enables are low, and the hold check stays
   * - R6
     - The phase registers and mux flops have no clock in func and capture, so
       check_setup reports unclocked registers.
     - serious
     - shift_ph0 to shift_ph3 are defined in every mode.
     - ``signoff run --early``, check constrained, which passed on the
       routed top in run ``2026-12-23-ufd_pool-signoff``
   * - R7
     - ``test_mode`` falls while muxes select phases, the divider stops with two
       phases high, and the pool loses its clock. Power-up can hang the same
       way.
     - serious
     - The divider runs while ``test_mode`` is high or any mux selects a phase.
       The mux flops clear to core_clk on the raw core reset.
     - ``+test=test_mode`` (test exit with each mux on its phase, power-up from
       a random state), which passed on the synthesized and the final netlist
       from four starts in run ``2026-12-23-ufd_pool-signoff``
   * - R8
     - A per-pair scan-enable pipeline drops the pairs' enables a core period
       apart, so capture is staggered across the pool.
     - serious
     - The clock controller stops all phases, changes every enable, switches
       all muxes on one core_clk edge, and passes exactly two capture pulses.
     - ``+test=test_mode``, and an RTL assertion on enable hold around phase
       edges, which also held on both netlists in run
       ``2026-12-23-ufd_pool-signoff``. ``make capture-check`` counts the
       pulses of eight captures at the controller's clock outputs on the RTL.
       ``make capture-sim`` passes one capture through every chain of both
       routed netlists, with the pulses counted at the top's muxes and every
       tile pin, in run ``2026-12-25-ufd_pool-capture``.
   * - R9
     - After a core reset alone, a round in the first cycle is judged against
       the reset value of its patch enable.
     - serious
     - A core configuration-valid bit holds ``syn_ready`` low until the
       configuration is copied back.
     - ``+test=reset_core``
   * - R10
     - A release synchronizer on ``ahb_hresetn`` keeps the register file in
       reset for two edges, so a write in the first cycle after reset is lost
       while the bus answers OKAY.
     - serious
     - The fabric registers take ``ahb_hresetn`` directly as a synchronous
       reset. It is synchronized only where it enters the core.
     - ``+test=reset_fabric``
   * - R11
     - Hold on 842 SRAM inputs at 50 ps each needs about 9% of the top's cell
       area in buffers.
     - serious
     - SRAM clock pins on an early tap about 50 ps ahead, frame memory mask
       tied high, and a hold-buffer line in the area estimate.
     - hold-buffer share check at both levels (``make checks-shares``). The
       routed tile has 1.75% in run ``2026-12-23-ufd_tile-route-3``. The
       memories' clock pins are reached 44 to 57 ps ahead of the registers in
       run ``2026-12-23-ufd_pool-route``, but the top has 11.84% after global
       routing, over the 8%, in that run. Run
       ``2026-12-23-ufd_pool-hold-trial`` traces them to the 5% derate on the
       clock path beyond the common point, since the top's registers sit
       about 600 ps after the clock pin at FF and chain links join flops on
       different leaves, and names the fixes (chains reordered by clock leaf,
       delay cells in the repair). With both in the flow the routed top has
       6.26% in run ``2026-12-24-ufd_pool-route``, under the 8%.
   * - R12
     - Tile chains of 317 and top chains of 335 flops differ by 5.8%.
     - minor
     - One chain length L serves the pool, and each level has ceil(flops / L)
       chains.
     - scan chain target check, in CI for the tile (``make ci-targets``)
       with 327 or 328 flops in each chain, and on the stitched top (``make
       targets``) with 323 or 324 in each top chain in run
       ``2026-12-23-ufd_pool-grt-3``
   * - R13
     - A VDD and VSS checkerboard gives each bump twice the area, and shift
       draws as much average current as func, so a share sized on functional
       power alone can fail in shift.
     - minor
     - The top's share is sized for the larger of func and shift, and the
       straps under each bump carry the current.
     - IR reports in func and shift at both levels (``make checks-ir``). The
       top's shift drop was 1.52% on the globally routed top of run
       ``2026-12-23-ufd_pool-route``. Its func drop
       from the workload's gate-level activity, with every pin annotated,
       read 2.07% on VDD and 1.50% on VSS at 1.25 times against 2.25% on
       the layout of run ``2026-12-24-ufd_pool-route`` (run
       ``2026-12-25-ufd_pool-checks``), where sign-off's IR read 1.69%
       against 1.8%
   * - S1
     - Both check types of one patch run on two tiles. PREEMPT goes to both
       before the first SAVE returns, and both save into the same slot.
     - serious
     - The slot is reserved per patch when PREEMPT is sent, and released when
       FRAME answers instead or when a RELOAD has read the last row. The
       message model has both types of each patch.
     - Murphi message model and ``+test=preempt``
   * - S2
     - Ready is registered at both ends, so a top that lowers ``up_ready``
       during three saves to one context macro drops the beats already in
       flight.
     - serious
     - ``up_ready`` is advance notice. The receiver takes every beat, holds an
       8-beat buffer and raises ready only while 6 entries are free.
     - RTL assertion on the receive buffer, and ``+test=preempt`` saves
       several jobs at once
   * - S3
     - The tester cannot know the phase of the internal shift divider, so scan
       data can change 0.35 ns before the real edge.
     - serious
     - ``scan_clk`` carries shift_ph0 out on the south edge, and scan pins are
       specified against it.
     - ``+test=test_mode`` and the shift-mode port budgets in ``signoff run``
   * - S4
     - In capture the fabric flops run on the asynchronous ahb_clk and receive
       two or three pulses, depending on phase.
     - serious
     - In test mode the fabric registers run on shift_ph0. Capture gives the
       core two core_clk pulses and then the fabric one shift_ph0 pulse, one
       domain at a time.
     - ``+test=test_mode``, and ``make capture-check`` (one shift_ph0 pulse
       on ``fabric_clk`` at cycle 24 of every capture). ``make capture-sim``
       on the routed top, where the fabric flip-flops take their next state from
       the core's captured state in run ``2026-12-25-ufd_pool-capture``
   * - S5
     - No rule covers a patch that is disabled and enabled again while its
       jobs run or are saved.
     - serious
     - Disable drops the patch's words, lets running jobs finish, discards a
       saved context and then clears its history (PATCH_IDLE). A new enable
       takes effect only after that, and clears the frame rows first.
     - ``+test=overflow``
   * - D1
     - A PREEMPT decision for the urgent staged job outlives that job. Tile 0
       frees in the cycle of the decision, the staged job takes it, and the
       decision still goes out three cycles later, with a job staged behind
       it that is not urgent (case ``stale``, 17 Z and 21 X).
     - minor
     - Fixed. ``preempt_pending`` is also cleared by ``dispatch_valid`` or
       ``drop_valid``. A staged job leaves the loader only by dispatch or
       drop, because a claim needs one of them while a job is staged, so no
       decision survives its job. No decision can be made in a dispatch
       cycle, since a dispatch needs an idle tile and a decision needs every
       tile busy.
     - Read the dispatcher, ``ufd_loader.sv``, ``ufd_tournament.sv`` and
       ``ufd_dispatch_entry.sv``. The bench (``signoff run --only bench``)
       passes 16 of 16 on the changed RTL. With the previous dispatcher
       restored it passes 15 of 16, and ``+test=preempt`` fails on ``stale``
       with PREEMPTIONS 5 against 4 at cycle 14,288. A monitor bound into the
       dispatcher for this review, and not kept in the repository, shows the
       case in the window. The decision for entry 35 (17 Z) against tile 6
       is made at a strobe with every tile busy, tile 0 is idle in the next
       cycle, and 17 Z is dispatched to tile 0 two cycles later while the
       decision is pending.
   * - D2
     - Could the new clear drop a preemption that is still wanted, or hold
       one back longer than the specification allows?
     - none
     - No change needed. A decision is dropped only when its own staged job
       leaves, and then that job no longer needs a tile. The job claimed
       behind it is judged at the first strobe at least two cycles after its
       claim, so at most nine cycles later, as before the change. The
       previous RTL only sent it earlier by reusing the old job's decision.
       This is what the plan's dispatcher section and the interface's
       shared-resource table state.
     - Read as in D1. The monitor saw 7 decisions in ``+test=preempt`` and
       none in the other 11 runs. Five were sent in the cycle after their
       strobe. The other two were held and then cleared, one by an event of
       the victim's tile two cycles later and one by the dispatch in
       ``stale``.
   * - D3
     - The dispatch term is taken out of ``tile_event``. Does any other
       behaviour change?
     - none
     - No change needed. ``tile_event`` is read only by the clear of
       ``preempt_pending``, and its old dispatch term (a dispatch to the
       victim's tile) is a subset of the new ``dispatch_valid`` term, so
       the clear is the same or wider and nothing else reads the term.
     - Read by search of ``rtl/`` for ``tile_event``. The bench figures are
       the same on both RTL versions (cycles_per_job 10.85,
       deadline_misses 0).
   * - D4
     - The model check notes leave open a second PREEMPT for one waiting job
       when a PREEMPT goes out in a strobe cycle, because the RTL's
       ``tile_preempted`` is registered and a new decision can then be made.
     - none
     - Not reachable after the change, which is stronger than the notes'
       "no bench case reaches". A decision made at strobe S is sent at S + 1
       or never. At S + 1 no loader beat can block it. Trailing JOB beats
       would need a dispatch at S - 1, which leaves no decision at S, and
       reload beats run only while no job is staged. Every other block (an
       idle tile, a victim that has answered, is loading, has a reserved
       slot or a disabled patch) lasts until a dispatch or an event of the
       victim's tile, which clears the decision, or until the next strobe,
       which replaces it. The previous RTL could reach it. A dispatch to
       another tile at S + 5 put its trailing beats at S + 6 and S + 7, and
       the PREEMPT then left at S + 8, the next strobe.
     - Read as in D1. The monitor saw no PREEMPT sent in a strobe cycle in
       any of the 12 runs. ``dispatcher.m`` was run alone. It gave no error
       in 926,052 states (100 s), and with DECISION_ENDS_WITH_STAGED_JOB off
       "PREEMPT sent for a winner that no longer waits" in 36,943 states,
       as the model check results give. The other ``make model`` runs were
       not repeated.
   * - D5
     - The victim is stale when its tile has just changed jobs. The target
       round samples tile k at S - 10 + k for the strobe at S. Tile v holds
       the latest-deadline job J1 when it is sampled, J1 then sends FRAME
       and CARRY, and the staged job S1 is dispatched to tile v at S - 2 or
       earlier, with S2 claimed in that cycle. At S every tile is busy, S2
       is urgent and is compared with J1's distance, and at S + 1
       ``tile_candidate[v]`` describes S1, so PREEMPT goes to S1. S1 started
       a few cycles earlier and was staged ahead of S2, so its deadline is
       usually the earlier one, against the plan's rule that PREEMPT goes to
       the running job with the latest effective deadline.
     - minor
     - Fixed. A round makes no decision when a tile has gained a job that
       may be preempted since its sample, seen as a rise of
       ``tile_candidate`` after the tile's sample. Tiles 0 and 1 are
       sampled for the next round before the strobe, so their flags are
       held at that sample. This covers a tile that was idle at its sample
       as well, and a reload that ends or a slot that is released. The
       change adds 18 flops, which only the decision register reads.
     - Case ``victim`` in ``+test=preempt`` reaches the window. 12 X sends
       its FRAME one cycle after tile 0's sample, 20 Z is dispatched to
       tile 0 and 22 X claimed three cycles before the strobe. On the
       previous RTL the dispatcher's assertion that the victim has the
       latest effective deadline among the jobs that may be preempted
       fails when the PREEMPT goes to 20 Z. With the fix the round decides
       nothing and the next one preempts 12 Z. ``dispatcher.m`` takes the
       victim from the round's sample and, with STALE_ROUND_DECIDES_NOTHING
       off, gives "PREEMPT sent to a job that replaced the sampled one".
   * - D6
     - Do the plan, the interface specification, the model check notes and
       ``dispatcher.m`` say what the RTL does?
     - none
     - Yes for the decision and its clear. The plan and the interface give
       the dispatch and the drop, and the model ends a decision when it is
       sent, at an event of the victim's tile, at a strobe and when its
       staged job leaves, as the RTL does. The interface row names only the
       dispatch to a freed tile, while the plan also names a disabled patch
       (the drop). The model's strobe may come in any cycle, which includes
       the RTL's eight-cycle round. The model leaves out the drop, since
       it has no patch enable.
     - Read the four files at the change and the RTL as in D1.
