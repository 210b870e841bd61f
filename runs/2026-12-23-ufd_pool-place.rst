Top through detailed placement, reset and tournament paths
==========================================================

Three runs of ``ufd_pool`` from synthesis to detailed placement on the tile
abstract of run 2026-12-22-ufd_tile-place-2, with the flow SDC, timed at the
slow corner with ideal clocks and placement parasitics. The netlist has no
scan flops yet.

Run 2026-12-22-ufd_pool-place-3 had ended at -102 ps. Its worst path ran from
``core_rst_n`` through the reset bypass and the whole reset tree to the gate in
front of ``syn_ready``::

    0.000    0.000 v core_rst_n (in)
   85.765  392.983 ^ _44107_/Y (NAND2x2_ASAP7_75t_SL)
   84.529  734.091 v place14942/Y (BUFx12f_ASAP7_75t_SL)
   36.873  770.964 v _75190_/Y (AND2x4_ASAP7_75t_SL)
            807.909 v syn_ready (out)
          -101.909   slack (VIOLATED)

The same tree carried the test-mode reset from the pin to every synchronous
reset within one period, with 13 ps left under the flow SDC's bound of 1,176
ps. ``syn_ready`` is now its register gated by the reset pin, and the test-mode
bypass passes one register before the tree. The port still closes as soon as
the reset is asserted, and in functional mode its register is cleared at the
first reset edge as before.

The second family ended at ``u_dispatcher.u_tournament.best_entry`` with +34 ps
against core_clk. The running best of a round went through a 20-bit ripple
compare and then loaded 26 enable flops. The compare now runs a cycle earlier
against both values the best distance can hold, and the running best is kept
as the last candidate and the last best, picked by one register after the
edge. The first run with these changes ended at -0.020 ps on ``best_entry[1]``
(+105.9 ps against core_clk), the second at -0.707 ps on ``frm_req_ready``.
The occupancy update of the ingress then took the loader's release only as a
select among precomputed results. None of these changes alters a cycle of the
dispatcher or the ingress. The new tournament gave the outputs of the previous
one over 4 million random cycles, and Yosys proved the new ingress equivalent
to the previous one.

The flow SDC leaves ``test_mode`` free, so every core register of the top is
clocked by core_clk and by shift_ph0 at its clock mux, and the flow times a
core_clk launch into a shift_ph0 capture one core period later with the shift
uncertainty of 141.2 ps. No mode has these paths. Their slack is the core_clk
slack less 106 ps, and they set the WNS of this run and of the one before::

    place: 52103 cells, 8597.4 um2, 6.8% SLVT
    worst slack max 0.235
    tns max 0.000
    Total          5483558       1495072           27.26%             0 /  0 /  0

Worst endpoints of the last run:

.. list-table::
   :header-rows: 1

   * - endpoint
     - group
     - slack
   * - ``u_result.write_row[3]``
     - shift_ph0
     - +0.23 ps
   * - ``u_result.item_high[46]``
     - shift_ph0
     - +1.91 ps
   * - ``u_result.write_row[0]``
     - shift_ph0
     - +6.19 ps
   * - ``u_result.item_low[24]``
     - shift_ph0
     - +6.38 ps
   * - ``u_result.item_high[50]``
     - shift_ph0
     - +6.64 ps
   * - ``frm_req_ready`` (output)
     - core_clk
     - +6.93 ps
   * - ``u_frame_unit.frm_req_ready``
     - shift_ph0
     - +7.05 ps
   * - ``u_dispatcher.u_tournament.b_candidate[1][91]``
     - shift_ph0
     - +7.17 ps
   * - ``u_dispatcher.g_window[1].g_slot[0].u_gate.u_icg/ENA``
     - shift_ph0
     - +7.22 ps
   * - ``u_result.item_high[24]``
     - shift_ph0
     - +7.73 ps

.. list-table::
   :header-rows: 1

   * - figure
     - 2026-12-22-ufd_pool-place-3
     - this run
   * - setup WNS, slow corner
     - -101.9 ps
     - +0.235 ps
   * - setup TNS
     - -517.1 ps
     - 0
   * - worst core_clk endpoint
     - ``frm_req_ready``, +28.6 ps
     - ``frm_req_ready``, +6.9 ps
   * - ``best_entry`` against core_clk
     - +34.2 ps
     - +134.5 ps (stage f, ``winner_entry``)
   * - ``syn_ready``
     - -101.9 ps
     - +418.1 ps (core_clk), +573.2 ps (from ``core_rst_n``)
   * - cells after placement
     - 51,760
     - 52,103
   * - standard cell area
     - 8,564.8 um2
     - 8,597.4 um2
   * - SLVT share
     - 6.9%
     - 6.8%
   * - utilization of the free area
     - 52.3%
     - 52.5%
   * - global routing overflow
     - 0
     - 0

Every other core_clk endpoint has at least 106 ps. ``frm_req_ready`` moves
between +28.6 and -0.7 ps from run to run, because its register stands with
the frame unit and four buffers carry it to the west edge.

The placed database was also timed with the capture SDC. ``syn_ready`` has
+67.9 ps there, from ``core_rst_n`` through the one gate. The new bypass
register misses by 20.8 ps, because it stands at the root of the reset tree
and not at the pin, and the flow SDC gives the pin no input delay that would
pull it there. The recovery checks of the clock-mux flops against
``core_rst_n`` miss by 577 ps in capture. Hold, the func and shift SDCs, and
the four-state simulation were not run.
