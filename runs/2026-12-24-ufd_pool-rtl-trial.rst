Top RTL check, synthesis trials
===============================

Sign-off's ``rtl`` check had failed on every routed top. The trials below ran
it alone (``--only rtl``) on a floorplan database of each synthesized
netlist, with the tile's placed abstract in place of its routed views. The
floorplan holds the synthesis netlist unchanged, and ``equiv`` already
passes from it to the final netlist, so the check saw the same difference
as on the routed top:

::

    FAIL  rtl          4 of 6 items passed, 347 s
            fail registers: 3664 of 15659 registers' next states differ from the RTL
            fail macros: 43 of 1490 macro inputs differ from the RTL: u_tile_7/rst_n, u_tile_5/rst_n, ...
            note: 607 registers of the RTL have no partner: g_tile[0].u_link.reset_spine, g_tile[7].u_link.reset_link, u_dispatcher.window_count[16][0], ...

Cause
-----

Two Yosys steps of the flow's synthesis gave RTL names to other bits.
``fsm_recode`` made four state machines one-hot (``u_loader.state``,
``u_loader.reload_end_tile``, ``u_result.item_state`` and
``u_test_control.state``, 12 bits into 24 flops), and each one-hot register
kept the binary register's name. ``opt_mem_widen`` widened six register
arrays (``u_ingress.occupancy`` by 32, ``u_dispatcher.window_count`` by 16,
and ``a_deadline``, ``a_backlog``, ``b_candidate`` and ``d_candidate`` of
the tournament by 2 or 4, 782 bits in all), so ``occupancy[1][3]`` of the
netlist holds entry 32 of the RTL. The check paired such names and then
found their loads different. The 92 bits that ``opt_merge`` folded into a
partner (the links' ``reset_spine`` and ``reset_link`` among them) did not
cause the failure, since the check handles merged registers.

Each cause was tried alone. The check passes only when both are removed:

=====================================  ==================  ===========  =======  ======  ========
synthesis                              rtl check           registers    macros   flops   cells
=====================================  ==================  ===========  =======  ======  ========
as before                              fail                3,664 differ 43       16,227  48,563
``-nofsm``                             fail                3,171 differ 70       16,214  49,528
arrays mapped as written               fail                532 differ   0        16,227  48,963
both                                   pass, 2 on random   0            0        16,214  49,084
both, link registers kept              pass, 2 on random   0            0        16,228  49,128
both, every register kept              pass, full proof    0            0        16,414  49,923
=====================================  ==================  ===========  =======  ======  ========

The flow keeps both fixes and the link registers, so each tile gets its own
reset copies again. Keeping every register also proves the two clock-gate
points of ``g_core_mux[3]`` and ``g_core_mux[4]`` that otherwise rest on
random runs, but it keeps 144 flops that drive nothing (the upper window
bits of the dispatcher entries), so it was not taken. Cell area moves from
41,701 to 41,742 um2.

Not checked
-----------

The netlists were not placed, routed or simulated, and the whole sign-off
did not run on them. Timing was compared only on the unplaced netlists at
SS, where the worst path into ``u_ingress.occupancy`` has 509 ps of slack
before and 503 ps after.
