Top placed with the frame unit held on its memory
=================================================

The routed top of run ``2026-12-25-ufd_pool-route`` missed setup at SS in
func by -27.9 ps on 22 endpoints. Nine end in ``u_frame_unit.bypass_q`` and
one in ``u_frame_unit.frm_req_ready``, eleven in the tournament's first stage
(``a_deadline``) and one at a down-spine gate enable. Capture adds
``g_tile[4].u_link.up_ready`` (-20.5 ps).

Cause
-----

The frame unit was spread over the whole spine. Its pending registers take
the FRAME pipes of all eight tiles (8 x 55 bits), so global placement put
them beside the spine stages, which stand with the receive buffers at the
north end of the spine. The request row is registered at the west-edge pins
and the combined data at the frame memory, 400 um further south. Placed
coordinates in um (lower left of each cell) on the previous layout::

    frame memory                        (70.5, 3.1) to (78.9, 31.1), pins west
    frm_req_row, frm_req_ready pins     x 0, y 43.0 to 66.6
    request_row[5:0]                    (58.0, 43.2) to (74.5, 65.6)
    pending_valid, pending_issued       (72.0, 459.0) to (77.5, 469.0)
    bypass_q[48:0]                      (68.3, 339.9) to (77.9, 466.6)
    combined_data, response_data        (1.2, 44.3) to (58.3, 67.0)
    init_done                           (74.9, 458.7)
    frm_req_ready                       (73.8, 390.1)
    receive buffers of all tiles        mean y 466

The worst path ran from ``request_row[2]`` at (62, 54) through seven
repeaters up the spine to the row compare at (77, 460) and back down to
``bypass_q[13]`` at (71.6, 339.9). ``frm_req_ready`` went from ``init_done``
at y 459 down to y 44 and back up to y 390, and drives a west pin at y 54.

The other misses have their own causes. The tournament's group select
(eight one-hot registers between y 155 and 502) drives the 8 to 1 window
mux, whose 2,560 inputs (``u_dispatcher.g_window``) lie between y 200 and
530. Tile 4's ``up_ready`` (114.9, 16.5) takes its reset from a gate beside
``up_ready_spine`` at (104.3, 473.9), so its path crosses the spine twice.

Fix
---

``flow/tcl/place_frame_unit.tcl`` holds the unit's 716 registers and 11
clock gates in a block north of the frame memory during global placement and
releases them before legalization. Each frame bit gets a line of twelve
registers, west to east: response, combined, drain, bypass and the eight
pending deltas. The block spans (58.5, 33.2) to (90.3, 66.2). A placement
region was tried first. The global placer charged it with the core's blocked
sites and never spread its cells, and the stage stopped::

    [INFO GPL-0015] Region area:                   948.957 um^2
    [INFO GPL-0017] Fixed instances area:        13868.700 um^2
    [INFO GPL-0019] Utilization:                    -3.804 %
    [CRITICAL RSZ-2008] buffering pin _60922_/Y: wire step options empty

The same figures came with a region anywhere on the core, snapped to the
site grid or not, and with either region type.

Results
-------

The stages were run with ``NUM_CORES=4`` on copies of the build, from the
scan database of the previous layout. The stages before global placement
were not rerun. The frame unit now lies between (57.1, 3.1) and
(87.6, 65.6). Slack at placement, slow corner, ideal clocks, flow SDC:

.. list-table::
   :header-rows: 1

   * - endpoint
     - previous layout
     - frame unit held
   * - ``bypass_q[13]`` from ``request_row``
     - 160.7 ps
     - 492.9 ps
   * - worst ``bypass_q``
     - 112.7 ps
     - 412.4 ps
   * - ``frm_req_ready``
     - 78.9 ps
     - 218.0 ps
   * - worst frame unit register
     - 78.9 ps
     - 195.3 ps
   * - ``a_deadline[0][14]``
     - 39.9 ps
     - 46.5 ps
   * - worst tournament register
     - 4.8 ps
     - 5.7 ps
   * - ``g_tile[4].u_link.up_ready``
     - 190.8 ps
     - 348.9 ps
   * - stage WNS, TNS
     - 3.4 ps, 0
     - -7.3 ps, -8.7 ps
   * - HPWL after legalization
     - 809,557 um
     - 911,865 um

The new worst endpoints are ``g_tile[1]`` and ``g_tile[0].u_link.down_spine_inverted[6]``
(-7.3 and -1.4 ps), from ``u_loader.release_entry[2]``, the path family that
the global-route clock edits repair. The wire length grows by 12.6%, mostly
the FRAME pipes, which now run the length of the spine.
The reset synchronizer (``u_reset_sync``) moved from (53.6, 54.7) to
(70.4, 504.9), 450 um from ``core_rst_n``, and no path from it fails at
either stage.

The clock tree stage was then run on this placement (``make ufd_pool-cts``,
42 min on 4 threads; a first attempt was killed by the kernel for memory
during setup repair). Its own report lines, then the previous layout's::

    tree: setup WNS -0.264 ns, TNS -36.994 ns, hold WNS -0.507 ns, TNS -65.336 ns
    cts: 63246 cells, 11640.8 um2, 7.4% SLVT, 4885 hold buffers, 4.26% of cell area
    cts: setup WNS 0.015 ns, TNS 0.000 ns, hold WNS 0.001 ns, TNS 0.000 ns

    tree: setup WNS -0.323 ns, TNS -12.522 ns, hold WNS -0.512 ns, TNS -61.463 ns
    cts: 61601 cells, 11416.8 um2, 7.4% SLVT, 4081 hold buffers, 3.63% of cell area
    cts: setup WNS -0.027 ns, TNS -0.078 ns, hold WNS -0.001 ns, TNS -0.001 ns

Setup repair started from 800 endpoints under its 20 ps margin, against 536.
Slack after the stage, slow corner, propagated clocks, flow SDC, wires
estimated from placement:

.. list-table::
   :header-rows: 1

   * - endpoint
     - previous layout
     - frame unit held
   * - ``bypass_q[13]``
     - 111.4 ps
     - 459.0 ps
   * - worst ``bypass_q``
     - 61.2 ps
     - 394.6 ps
   * - ``frm_req_ready``
     - 50.3 ps
     - 170.3 ps
   * - ``a_deadline[0][14]``
     - 24.8 ps
     - 43.0 ps
   * - worst tournament register
     - 23.3 ps
     - 23.4 ps
   * - ``g_tile[4].u_link.up_ready``
     - 155.9 ps
     - 295.8 ps
   * - worst down-spine gate enable
     - -27.5 ps
     - 14.5 ps
   * - worst ``u_regs.ahb_hrdata``
     - -3.4 ps
     - 29.0 ps
   * - stage WNS, TNS
     - -27.5 ps, -65.7 ps
     - 14.5 ps, 0

On the previous layout ``bypass_q[13]`` lost 139 ps and ``a_deadline[0][14]``
45 ps between this stage and sign-off, so the frame unit should now meet
setup with margin, while the tournament's first stage is only a little
better and may still miss. It needs the window mux near its registers, or a
stage before the group select, which is a change of the RTL. Hold buffers rose
from 3.63% to 4.26% of cell area at this stage.

Not run
-------

Global and detailed route, sign-off and the own checks were not run on this
placement, so its congestion and the routed slack are not known.
