Hand-off views and reports built on the current databases
=========================================================

``make handoff`` ran once, on commit ``17cbc62``, with ``NUM_CORES=4``,
``BUILD=/var/cache/hummingbird/build`` for its inputs and a separate
``HANDOFF`` folder for its outputs, so that nothing under the build folder
was written. It read these databases and activity files:

.. list-table::
   :header-rows: 1

   * - file
     - written
     - run
   * - ``ufd_tile/final.odb``, ``final.gds``, ``final.spef``
     - 2026-12-24 03:40
     - ``2026-12-24-ufd_tile-signoff`` (signed off again unchanged as
       ``2026-12-24-ufd_tile-signoff-2``)
   * - ``ufd_pool/final.odb``, ``final.gds``, ``final.spef``
     - 2026-12-25 03:21
     - ``2026-12-25-ufd_pool-route``
   * - ``power/workload.saif``
     - 2026-12-25 03:56
     - the workload's activity on that top, own checks of
       ``2026-12-25-ufd_pool-route``
   * - ``scan/ufd_tile/shift/shift.saif``, ``scan/ufd_pool/shift/shift.saif``
     - 2026-12-24 17:20, 2026-12-25 03:40
     - the scan shift simulations of those netlists

The whole run took 36 min 2 s of wall time (2,758 s user, 474 s system)
with a peak of 4.5 GB resident in one session, the flat timing run. The
views took 6 min (the top's layout, three Liberty and three SDC sessions 4
min of it), the IR runs 6 min and the hold runs with the shares 24 min.
Afterwards the IR
runs were repeated alone (``make handoff-ir``, 6 min 58 s, 2.9 GB) with the
top's M7 map in 5 um bins instead of 10 um (see below); the IR figures and
everything else below are from that repeat and the whole run.

Every view was built: for each level the GDS, the LEF, Liberty at SS, TT and
FF, both netlists, SPEF for each corner and the SDC of func, shift and
capture. The tile's LEF and Liberty are byte for byte the flow's own views
(``build/ufd_tile/views``), which the top was built and signed off with. The
top's LEF leaves the keep-out open on the device layers and M1 to M7, and
carries its supply pins as the 120 M9 fingers of its 40 pads:

::

    LAYER M7 ;
     RECT  0.0 0.0 184.896 470.28 ;
     RECT  0.0 470.28 124.896 530.28 ;
    LAYER M8 ;
     RECT  0.0 0.0 184.896 530.28 ;

IR
--

The IR figures equal those of the own checks on the same databases, and the
report adds where each lies and both levels summed at each tile position.
From ``ir.txt``:

::

    level     mode   rail  power mW  drop mV  drop %  limit %  share  verdict  worst cell and place
    ufd_pool  func   VDD       53.8     14.6    2.09     2.25    93%  PASS     u_frame_unit.u_ram.u_macro at (74.7, 17.0) um, 14.6 mV, inside u_frame_u...
    ufd_pool  func   VSS       53.8     10.5    1.51     2.25    67%  PASS     u_ring.g_macro[0].u_ram.u_macro at (21.4, 23.9) um, 10.5 mV, inside u_ri...
    ufd_pool  shift  VDD       83.2      8.3    1.19     2.25    53%  PASS     u_frame_unit.u_ram.u_macro at (74.7, 17.0) um, 8.3 mV, inside u_frame_un...
    ufd_pool  shift  VSS       83.2      7.7    1.10     2.25    49%  PASS     u_ring.g_macro[0].u_ram.u_macro at (21.4, 23.9) um, 7.7 mV, inside u_rin...

    mode   rail tile      top %  of top  tile %  of tile  sum %  of 3%  keep-out
    func   VDD  u_tile_0   0.34     15%    0.09      12%   0.43    14%  295 um
    shift  VSS  u_tile_3   0.41     18%    0.05       7%   0.46    15%  67 um
    shift  VSS  u_tile_6   0.39     17%    0.05       7%   0.44    15%  125 um
    shift  VSS  u_tile_7   0.58     26%    0.05       7%   0.63    21%  beside, 10.1 um

      sites without a pad: (117.44, 465.12), (167.44, 465.12), (117.44, 515.12), (167.44, 515.12), of which 4 would reach over the keep-out

The drop maps of the func VDD rail follow, scaled from no drop (dark blue)
to the level's worst (red): 14.6 mV at the frame memory for the top, whose
tiles show the top's drop on its M7 over them, and 0.6 mV for the tile.

.. image:: 2026-12-25-handoff-trial-ufd_pool.png

.. image:: 2026-12-25-handoff-trial-ufd_tile.png

Hold
----

From ``hold.txt``:

::

    view      mode     corner  worst ps   total ps  failing  endpoints  worst path
    ufd_tile  shift    fast         9.7        0.0        0       8209  u_union.g_layer[2].g_vertex[49].parity_bit$_DFFE_PP_ -> u_union.g_layer[3].g_ve...
    ufd_pool  func     fast       -11.6      -11.6        1      35776  scan_in[69] -> g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_
    ufd_pool  shift    slow       -27.1      -27.1        1      52302  scan_in[69] -> g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_
    ufd_pool  shift    fast       -19.5    -1667.7      317      52302  scan_in[69] -> g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_
    flat      func     fast       -15.1      -18.0        3      79008  scan_in[69] -> g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_
    flat      shift    slow       -36.8      -36.8        1     116774  scan_in[69] -> g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_
    flat      shift    fast       -31.4    -1825.3      329     116774  scan_in[69] -> g_tile[0].u_link.down_spine_inverted[37]$_DFF_P_

    level      buffers      um2   cell um2   share  verdict (under 8%)
    ufd_tile       838     61.1     3499.2   1.75%  PASS
    ufd_pool      7411    752.8    12443.5   6.05%  PASS
    flat         14115   1241.6    40437.1   3.07%  (the top and 8 tiles)

Against the figures that stood before:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - top hold, func at FF
     - -12.3 ps, sign-off
     - -11.6 ps top alone, -15.1 ps flat
   * - top hold, shift at SS
     - -26.5 ps, sign-off
     - -27.1 ps top alone, -36.8 ps flat
   * - endpoints below zero, shift at FF
     - 319, sign-off
     - 317 top alone, 329 flat
   * - flat hold at FF, func and shift
     - -15.1 ps and -31.4 ps, own check
     - -15.1 ps and -31.4 ps
   * - hold at SS, flat
     - not run
     - -29.2 ps (func, capture), -36.8 ps (shift)
   * - top VDD drop in func at 1.25 times
     - 2.09%, own check
     - 2.09%, at the frame memory
   * - worst sum of both levels at a tile
     - not run
     - 0.63% (shift, VSS, ``u_tile_7``)

The sign-off figures are from the whole run of ``2026-12-25-ufd_pool-route``
and the own checks' from its record. The top alone reads within 2.2 ps of
sign-off (-22.0 against -19.8 ps in func at SS), with the tile's hand-off
Liberty, which equals the flow's. The flat runs read 4 to 12 ps worse on the same path from ``scan_in[69]``, because
the port's input delay counts from the mean clock arrival, which the flat
run takes over the tiles' registers too. Hold at SS is worse than at FF at
that path, and every flat miss at SS is that one endpoint.

Failures on the way
-------------------

The IR heat map is empty outside the GUI (``[ERROR GUI-0072] "IR Drop" is
not populated with data.``), so the hand-off runs the IR check under
``openroad -gui`` with the offscreen platform. Its VSS map gives the node
voltage rather than the drop, since the check feeds VSS at 0.7 V too, and
the report takes the VSS bins from 0.7 V. The first drop maps used 5 um bins,
narrower than the 8.64 um pitch of the M7 straps, and left stripes without a
value over the tiles. The whole run used 10 um bins, which lose the bins at
a tile's edge whose centre lies outside it, and read the top's drop over the
east tiles up to 0.06 points low (``u_tile_5``, func VDD, 0.26% against
0.32%). The repeat went back to 5 um bins, and the map draws each of them
twice as wide.

In a first pass of the hold runs, the flat check ran before its ``KIND``
setting was in the work tree, and timed setup at SS. The report stopped on
it: ``hold_report: .../hold/flat-func-slow.log gives no hold figures``. The
IR report also stops on a folder without the check's outputs
(``ir_report: .../layout-ufd_tile.csv is missing``).

Not checked
-----------

The reports read the netlists, the SPEF files, the tile's Liberty and the
tile's LEF back. Nothing else was read back: the hold runs take the
committed constraints rather than the written SDC files, no chip-level tool
loaded the pool's LEF, Liberty or netlist with supplies, no LVS compared the
netlists with the GDS, and the pool's Liberty was not compared with flat
timing. The pool's Liberty is written from its func constraints only, and
the memories have no layout in the GDS.
