Closing ECO on the routed top
=============================

The routed top of run ``2026-12-24-ufd_pool-route`` (``grid.odb``, after the
M8 grid stage) missed setup, clock slew, port skew and slew in sign-off. This
run adds ``make ufd_pool-eco`` (``flow/tcl/eco.tcl`` with the top's own edits
in ``flow/tcl/eco_clocks.tcl``) and tries it on that database, on 14 threads.

Causes read from the paths
--------------------------

Timed on sign-off's own parasitics with the flow SDC (test_mode and scan_en
free), at SS and FF:

- Each link's down-spine clock gate takes its clock at 676 to 732 ps at SS,
  and its 64 gated registers arrive 95 to 135 ps later (797 to 844 ps), near
  the launching register of the enable (870 ps). The enable, about 980 ps of
  logic from ``u_loader.release_entry``, misses by 9 to 115 ps. Setup at the
  gated registers' D inputs has 13 to 67 ps at SS, their launch into the tile
  has over 770 ps, and hold into them at FF has 27 to 87 ps. Delaying the gate
  and its registers together therefore helps every setup path it touches.
- ``u_frame_unit.bypass_q[7]`` sits 68 um from its leaf buffer; its clock pin
  reads 65.4 ps at SS (60.13 ps at TT in sign-off).
- ``frm_rsp_valid``, ``request_valid`` and ``word_valid`` hang on leaves whose
  buffer adds 55 ps behind a CTS dummy load: they arrive 48 to 52 ps after
  the mean of the 121 port registers of core_clk (845.5 ps at SS in func).
- The slew misses are placement buffers with long loads, which the flow
  repaired on global-route estimates.

Edits and repair on the extracted wires
---------------------------------------

::

    eco-routed: 65437 cells, 11855.2 um2, 7.2% SLVT, 7449 hold buffers, 6.35% of cell area
    eco-routed: setup WNS -0.115 ns, TNS -1.473 ns, hold WNS -0.009 ns, TNS -0.013 ns
    eco clocks: down-spine gate 0, enable setup -94.0 ps before, 20.7 ps after 7 buffers
    eco clocks: down-spine gate 1, enable setup -8.7 ps before, 21.4 ps after 2 buffers
    eco clocks: down-spine gate 2, enable setup -107.9 ps before, 23.7 ps after 8 buffers
    eco clocks: down-spine gate 3, enable setup -98.5 ps before, 32.8 ps after 8 buffers
    eco clocks: down-spine gate 4, enable setup -90.2 ps before, 26.0 ps after 7 buffers
    eco clocks: down-spine gate 5, enable setup -49.3 ps before, 34.0 ps after 5 buffers
    eco clocks: down-spine gate 6, enable setup -43.6 ps before, 20.3 ps after 4 buffers
    eco clocks: down-spine gate 7, enable setup -115.4 ps before, 30.2 ps after 9 buffers
    eco clocks: u_frame_unit.bypass_q\[7\]$_DFF_P_ moved from clknet_leaf_27_... to clknet_leaf_26_..., 18.4 um away (slew 65.4 ps)
    eco clocks: 121 port registers of core_clk, mean arrival 845.5 ps at SS in func
    eco clocks: u_frame_unit.request_valid$_SDFF_PN0_ moved from clknet_leaf_184_... to clknet_4_0_0_..., 3.1 um away (port register +51.9 ps from the mean)
    eco clocks: u_frame_unit.frm_rsp_valid$_SDFF_PN0_ moved from clknet_leaf_184_... to clknet_4_0_0_..., 10.3 um away (port register +51.9 ps from the mean)
    eco clocks: u_ingress.word_valid$_SDFF_PN0_ moved from clknet_leaf_179_... to clknet_4_0_0_..., 1.9 um away (port register +47.6 ps from the mean)
    eco clocks: 50 delay buffers on the down-spine gates, 4 clock pins moved
    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0038] Inserted 67 buffers in 69 nets.
    [INFO RSZ-0094] Found 59 endpoints with setup violations.
         0* |  ...  |  -57.097 | ... | u_frame_unit.bypass_q\[46\]$_DFF_P_/D
      final |  ...  |    5.802 | ... | u_frame_unit.bypass_q\[16\]$_DFF_P_/D
    [INFO RSZ-0046] Found 436 endpoints with hold violations.
        0 | ... | -131.238 | -2297.714 | g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_/SI
    final | ... |   10.039 |     0.000 | u_ring.read_data[6]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 390 hold buffers.
    eco: 545 new or resized cells
    eco: 1082 nets to reroute, 1 of them with a router marker

Once the gates' enables met setup, the worst setup path was the frame unit's
compare from ``u_frame_unit.request_row`` into ``bypass_q`` (-57 ps, long
wires behind weak placement buffers); the repair resized 40 cells for it.
The new nets are timed without wires here (EST-0027), so these slacks are
estimates until the router has drawn them. Nets whose name equals an
instance's (the macros' clock repeaters and the tiles' clock delays) lose
their parasitics when the extraction is read back (STA-1652), because the
rename that the final stage makes comes after this stage.

Detailed route
--------------

The detailed router, run on the database with every untouched net's wires in
place, assigned tracks to every net's guides again and climbed to 1,313,159
violations at 20% and 1,367,003 at 30% of its first iteration (the stage's
own route from global guides had 9,329 at 30%), at 38.6 GB. It was stopped
after 9 minutes. The tile's first ECO behaved the same way (run
``2026-12-23-ufd_tile-eco``). The stage is therefore kept out of the chain:
``ufd_pool-final`` still reads ``grid.odb``, and the sign-off figures of the
top are those of run ``2026-12-24-ufd_pool-route``.

A second trial, with scratch scripts that are not in the repository, wrote
the repaired database before routing and, in a session
of its own on 10 threads, cleared the global-route guides of every net that
the ECO had not touched, so that only the 1,082 touched nets kept theirs
(10,963 guides, against 757,988). Track assignment then handled only those
guides (4,966 vertical and 3,629 horizontal wires, against 327,725 and
251,704). The router's first pass was still running after 40 minutes at
38 GB, and the process ended 56 minutes after its start without a message
and without writing its database; its log, which the router does not flush,
ends in track assignment, and the kernel log shows no out-of-memory kill. So
whether a route that keeps the untouched wires converges is still not known.
The other way is to make the same clock edits at global route, before the
first detailed route, and route the top again (about 2 h 10 min).
