Tile shift budget for scan_en and the first closing ECO
=======================================================

The tile is the routed ``ufd_tile`` at WINDOW_ROUNDS 4 with stitched scan
(26,137 cells), as the flow left it in ``build/ufd_tile/route.odb`` and
``final.odb``. Its whole sign-off failed on two tile items that this run
addresses: setup in shift on the scan enable, and slew at every corner.

Shift budget for scan_en
------------------------

Sign-off timed ``scan_en`` in shift with the 550 ps that every tile port
keeps, less 141 ps of setup uncertainty. The flow SDC times the same paths at
the core period with 35 ps, so clock-gate SE paths that the flow closed with
under 106 ps to spare missed in shift.

::

    setup/shift/SS  -0.090318 ns (at least 0), scan_en to u_growth.g_group[4].u_gate.u_icg/SE;
                    114 of 7932 endpoints miss, by 2.893 ns in all

The clock controller changes a pair's scan enable only while the pair's phase
is stopped, at least four core cycles from any of its edges. The shift SDC
therefore gives the top one core period from its ``scan_enable`` register to
the tile pin (input delay 1,176 ps), and the tile keeps the other three, under
a ``[[timing.port]]`` entry for ``scan_en`` in shift with that reason. The
top's shift constraints already give the path from those registers to
``u_tile_*/scan_en`` four core cycles for setup and keep hold at the launching
edge, and they time it against the tile view's own setup arc (254 ps at SS),
so the sum of both sides is checked there.

The four-cycle hold is asserted in ``ufd_test_control`` itself, because the
testbench does not reach inside the design. The assertion was run in a small
scratch testbench of that module with three shift-capture-shift rounds. It
passed as written, where the closest enable change lay 6 core cycles from a
rising phase edge, and passed with the enable drop moved 3 cycles earlier
(exactly 4 cycles). With the drop moved 4 cycles earlier (3 cycles) it failed
with ``scan enable of clock 5 changed within four core cycles after a rising
edge``. The pool's bench passed all 12 runs on the RTL, ``test=test_mode``
among them.

ECO stage
---------

``flow/tcl/eco.tcl`` (``make ufd_tile-eco``) reads ``route.odb``, extracts
its wires, reads the parasitics at SS and FF, repairs slew and capacitance
with a 10% margin, setup at SS with 5 ps and hold at FF with 10 ps, legalizes
only the new and resized cells, destroys the wires of every net whose pins
changed and routes them globally and in detail.

::

    eco-routed: setup WNS 0.007 ns, TNS 0.000 ns, hold WNS 0.008 ns, TNS 0.000 ns
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 8 new or resized cells
    eco: 15 nets to reroute

The first try used a setup margin of 15 ps, which resized five cells on the
scan enable's clock-gate paths. Those paths are the flow SDC's +7 ps, which
sign-off does not time in func and capture and now passes in shift, so the
margin was lowered to 5 ps.

Detailed routing did not finish in any of four tries. Each time the first
iteration jumped from 0 to about 544,000 violations between 20% and 30%
(the stage's own route from global guides had 3,338 at that point), and
stopped on a pin of a net that the ECO had not touched:

::

    Completing 30% with 543972 violations.
    [ERROR DRT-1231] Pin u_union.g_layer\[2\].g_vertex\[57\].pointer\[4\]$_DFFE_PP_/SE does not have access point

The same pin stopped the router with and without the setup changes. The
stage's retry destroys the wires of the nets around such a pin and routes
again. In the first tries it found no pin name, because the router's log is
not flushed when it stops, so the script now keeps each attempt's messages
with ``tee``. In the fourth try the retry destroyed the wires of 148 nets and
the second route passed that pin, but its first iteration climbed to
1,731,565 violations at 80%, and the stage was stopped 26 minutes after it
started. Because the stage does not finish, the finish stage still reads
``route.odb``. A detailed route of the unchanged ``route.odb`` was not tried,
and is the next step to find where these violations come from.

Results
-------

Both whole sign-off runs used the same routed database, before the ECO.

.. list-table::
   :header-rows: 1

   * - item
     - 550 ps scan_en budget
     - 1,176 ps outside in shift
   * - setup, shift, SS
     - -0.090 ns, 114 endpoints
     - +0.154 ns (``dn_ready`` output)
   * - setup, func, SS
     - +0.157 ns
     - +0.157 ns
   * - hold, every mode, FF
     - +0.008 ns
     - +0.008 ns
   * - slew over 0.32 ns, SS / TT / FF
     - 51 / 45 / 46 pins, worst 0.354 ns
     - the same
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

Both verdicts are SIGNOFF FAIL. The tile items still failing are slew at
every corner and mode, ``port_buffers`` (``scan_out[1]``, ``[2]``, ``[3]``,
``[6]`` and ``[7]`` are driven by a chain's last flop with no buffer),
``unread_input`` on ``test_mode``, both IR sources off the supply wires,
``gatesim`` (``drain and clear write in one cycle`` in ``ufd_frame_unit`` on
both netlists, and an overflow assertion in ``ufd_receive_buffer`` on the
final netlist in ``test=test_mode``) and the missing ``runs/signoff.csv`` row.
The other failures are pending rows with nothing left under them, the slack
row among them now.

Not run: the ECO's detailed route to the end, and so the finish stage and a
sign-off of an ECO'd database. The lock check found no locked copy from the
worktree and was not applicable.
