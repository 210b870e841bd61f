Building and testing
====================

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts in ``$FLOW_HOME`` with its ASAP7 platform, OpenROAD,
Yosys, Verilator and the ``signoff`` command. Every build output goes under
``build/``, one folder for each level (``build/ufd_tile``, ``build/ufd_pool``).
A stage is rebuilt when the content of its inputs or its command changes.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``ufd_tile-synth``, ``ufd_pool-synth``
     - synthesis with ORFS Yosys, giving ``build/LEVEL/synth.v``
   * - ``LEVEL-floorplan``
     - floorplan, macros, pins, power grid and taps (``floorplan.odb``)
   * - ``LEVEL-scan``
     - scan flops in place of the plain flops (``scan.odb``)
   * - ``LEVEL-gpl``, ``LEVEL-stitch``, ``LEVEL-place``
     - global placement (``gpl.odb``), scan chains stitched by location
       (``stitch.odb``), then detailed placement (``place.odb``)
   * - ``ci``
     - the checks run on every landing, listed below
   * - ``model``
     - the Murphi models of the link protocol and the dispatcher pipeline
       (needs the Debian package ``rumur``)
   * - ``targets``
     - the floorplan and scan target check on both placed levels
   * - ``signoff``
     - every level to GDS and a whole ``signoff run``, the tile first, then
       the target check; it takes hours and runs outside CI

``NUM_CORES`` sets the threads of each flow stage and ``SIGNOFF_CORES`` those
of each ``signoff`` run.

Continuous integration
----------------------

``.ci/run`` installs what a fresh machine may lack and runs ``make ci``, which
holds every landing to the following checks. A failing check fails the run.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - fails on
   * - configuration and bench
     - ``signoff run signoff/LEVEL.toml --only lock,design,bench`` for both
       levels
     - a changed locked file, a design description that is untrue of the
       sources, a failing testbench run
   * - constraints before routing
     - ``signoff run --early`` on the tile's globally placed database and on
       the top's synthesized netlist
     - a port budget or clock below the specification's limits, an
       exception without a reason or that matches nothing, an unconstrained
       endpoint, an unbounded crossing, a cell too far from a tap
   * - placed tile
     - ``flow/checks/placed.tcl`` on ``build/ufd_tile/gpl.odb``
     - an unconstrained endpoint, an SDC name that matches nothing, an
       illegal macro, a supply pin on no supply net, a supply grid that
       ``check_power_grid`` rejects
   * - floorplan and scan targets
     - ``flow/checks/targets.tcl`` on the tile's stitched database and on
       the top's floorplan with its scan flops
     - a target of the table below missed

The bench runs are the ones in ``design.json``. The tile is tested where it
stands in the top's bench, as ``dut.u_tile_0``.

Floorplan and scan targets
--------------------------

``flow/checks/targets.tcl`` reads one database and prints a line for each
target, then the count of passed and failed ones. It is run with ``LEVEL``
and ``ODB`` in the environment, ``TILE_ODB`` for the top, and
``MAX_ROUTING_LAYER`` from the flow's settings.

.. list-table::
   :header-rows: 1

   * - target
     - tile
     - top
   * - utilization
     - 54% of the core, within 2 points
     - 52% of the core less the tile outlines, the channels and the
       keep-out, within 2 points
   * - outline
     - 2:1, portrait, within 2%
     -
   * - pin sides
     - every pin on the east edge, which faces the spine in the west column
     - ingress, frame port, core clock and reset on the west edge, AHB-Lite
       and test pins on the south edge
   * - keep-out
     -
     - hard placement blockage and routing obstructions on M1 to M7 over the
       60 um square at the northeast corner, with no instance in it
   * - tiles and channels
     -
     - tiles 0 to 3 unmirrored and 4 to 7 mirrored, each column numbered
       south to north, and no channel wider than 10 um
   * - memories
     -
     - fixed, with their pins on one edge that faces the cells on their nets
   * - layers
     - pins and supply wires up to M6, signals routed up to M6
     - signal pins up to M7, supplies up to M9, signals routed up to M7
   * - scan chains
     - every flop without an asynchronous set or clear on exactly one chain
       from ``scan_in[b]`` to ``scan_out[b]``, every flop clocked from the
       ``clk`` pin
     - the same for the top's own flops, each bit of tile k chain i passing
       tile k alone, top chains on the top and fabric clock muxes with at
       most one change between them, each tile on its pair's clock mux
   * - chain length
     - every chain of the pool, the tile's included, at most 350 flops and
       within 5% of the longest
     - the same
   * - synchronizers
     - no chain ends on a synchronizer's first stage, which is followed by
       its own second stage
     - the same

Chains are traced backward from each ``scan_out`` bit through buffers,
inverters, AND gates with ``test_mode`` and the tiles, and a check that
finds no chain fails. On the top's floorplan the memories' cells and the
chains do not exist yet. The check says so on a line of its own, and judges
them on the placed top in ``make targets``.

Constraints
-----------

Each level has one SDC for each mode under ``constraints/LEVEL/``
(``func.sdc``, ``shift.sdc``, ``capture.sdc``), in ps and fF, and a
``flow.sdc`` that the flow reads. The flow's constraints are the functional
ones with ``test_mode`` and ``scan_en`` left free, so that placement, the
clock tree and repair see the shift paths as well. The shared parts
(``clocks.tcl``, ``common.tcl`` and the port groups) are sourced from the mode
files.

The tile's port budgets follow from registering every tile port at its pin.
A link between the top and a tile then has one core period, 1,176 ps. After
76 ps for the channel wire and the port buffers, each side gets 550 ps, so the
outside of every tile pin holds 626 ps. In shift a tile on shift_phk meets the
top on shift_ph0 one core period apart at the closest, so the tile keeps its
550 ps and its port delays are 4,154 ps of the 4,704 ps period.
