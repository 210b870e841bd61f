Building and testing
====================

The repository builds from a checkout with the installed tools:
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
     - Synthesis with ORFS Yosys, giving ``build/LEVEL/synth.v``.
   * - ``LEVEL-floorplan``
     - Floorplan, macros, pins, power grid and taps (``floorplan.odb``).
   * - ``LEVEL-scan``
     - Scan flops in place of the plain flops (``scan.odb``).
   * - ``LEVEL-gpl``, ``LEVEL-stitch``, ``LEVEL-place``
     - Global placement (``gpl.odb``), scan chains stitched by location
       (``stitch.odb``), then detailed placement (``place.odb``).
   * - ``LEVEL-cts``
     - Clock tree, then repair of setup at SS and hold at FF (``cts.odb``).
       At the top the stage also builds the memory taps, splits and buffers
       the clock nets whose pins read over 50 ps of slew at SS (leaf nets
       estimated as M3, on which global route lays them, and the nets above
       as M5) and chains the long nets above the trees' roots
       (``clock_leaves.tcl``, ``eco_clock_nets.tcl``), balances the tiles,
       the fabric and the root (``cts_memories.tcl``, ``cts_balance.tcl``),
       and puts the top's chains in order of their flops' clock leaves
       (``scan_reorder.tcl``). The top's hold repair may use the RVT HB delay
       cells, which the platform otherwise bars (``hold_cells.tcl``).
   * - ``LEVEL-grt``
     - Global route and repair on its wires (``grt.odb``). At the top the
       stage first puts delay chains ahead of the clock muxes' test inputs
       (``hold_controller.tcl``). On a first global route it
       repairs setup, cuts nets at 100 um with slew held to 70% of the limit,
       and makes the closing ECO's clock edits with targets raised by what
       global route missed on the previous layout (enables to 100 ps of
       setup, clock pins over 50 ps of slew, port registers over 30 ps from
       the mean), all in ``grt_clocks.tcl`` with ``eco_clocks.tcl``. Delay
       chains sized on the edited clocks then go ahead of inputs with long
       hold (``hold_ports.tcl``), and after the stage's repair the tile
       inputs are held to 30 ps of hold margin (``hold_tile_inputs.tcl``).
       The top's stage runs in two parts, each with its own database:
       ``ufd_pool-grt-setup`` makes the steps above, the global route and
       the slew and setup repair (``route_global_setup.tcl``,
       ``grt_setup.odb``), and reports the clock pins over 60 ps of slew at
       SS on the global-route wires, and ``ufd_pool-grt`` repairs hold with every net
       on its global route's parasitics, written out and read back, and only
       the nets that the repair changes estimated from placement, inside an
       incremental global route that routes the changed nets when the
       repair ends (``route_global_hold.tcl``). The tile runs
       ``route_global.tcl``.
   * - ``LEVEL-route``
     - Detailed route (``route.odb``). At the top ``ufd_pool-grid`` then
       redraws M8, which carries only the grid, with 2 um straps at a
       6.4 um pitch (``grid_eco.tcl``, ``grid.odb``).
   * - ``LEVEL-eco``
     - Closing repair on the extracted wires of the routed level
       (``eco.tcl``, ``eco.odb``). At the top the links' down-spine clock
       gates first get longer buffer chains on their clock pins if their
       enables miss 20 ps of setup, and a clock pin over 55 ps of slew or a
       port register over 40 ps from the port registers' mean arrival moves
       to the nearest leaf net of its tree that arrives when it should
       (``eco_clocks.tcl``). Pins still over the limit get a clock buffer
       of their own at their centre, fed by the same leaf net, with the
       net's pins within 10 um of them (``eco_clock_slew.tcl``). A net of
       the clock path above the trees' roots with one load whose slew at SS is over 150 ps gets clock
       buffers at most 50 um apart along its path (``eco_clock_nets.tcl``),
       and the cell of a marker that the detailed route left between the
       keep-out and one net moves beside that net's other cells, 1.5 um
       outside the keep-out (``eco_keepout_clearance.tcl``). Slew, setup at
       SS and hold at FF are then repaired, and only the new, resized and
       moved cells are legalized. The changed nets, and those whose M1 wiring crosses a changed cell, lose
       their wire and get guides from an incremental global route. The
       detailed router then runs with every other net in place as an
       ordinary net (``eco_route.tcl``), so it checks the new wires against
       the held ones and may move a held net to clear a violation. A route
       that stops on a pin without access (DRT-1231) runs again in a new
       session with that pin's net unwired as well, and a route that ends
       with violations keeps its database as ``eco_violations_TRY.odb`` and
       is followed by a route of every signal net from its guides. The router misses some spacing markers where its worker
       boxes meet, so after each clean route its checker runs over the
       strips that hold every changed net, on the result and on the ECO's
       placed input side by side (``eco_check.tcl``). The nets of each
       marker that the input lacks (``eco_markers.py``) are routed again in
       the next try, up to six tries (``ECO_TRIES``), and the stage fails if
       violations or new markers remain. A level without edits of its own
       that meets timing and its limits on its extracted wires is written
       unchanged.
   * - ``LEVEL-final``
     - Fill, final database, netlist, DEF, SPEF and GDS from ``eco.odb``.
   * - ``ufd_tile-abstract``, ``ufd_tile-views``
     - The tile's LEF and Liberty, one session a corner. The top reads the
       views of the placed tile through placement and those of the routed
       tile from its clock tree on. Both LEFs obstruct every occupied layer
       over the whole die, so they are the same file.
   * - ``LEVEL-report``
     - Congestion and a layout picture of the placed level, or with
       ``STAGE=grt`` a picture of a later database.
   * - ``LEVEL-picture``
     - Placement picture of the routed level (``placement.png``, from
       ``final.odb``), with every cell coloured by its unit and, at the top,
       the tiles, memories, keep-out and bump sites drawn over the die. A
       logic cell that synthesis left without a name takes the unit of the
       nearest register or memory that it feeds. ``PICTURES`` puts the
       picture outside the build folder.
   * - ``ci``
     - The checks run on every landing, listed below.
   * - ``model``
     - The Murphi models of the link protocol and the dispatcher pipeline
       (needs the Debian package ``rumur``).
   * - ``targets``
     - The floorplan and scan target check on both placed levels.
   * - ``checks``
     - The project's target checks on both levels (shares, floorplan, IR,
       flat timing, shift phases), described below.
   * - ``power-sources``
     - Sign-off's IR feed points of both levels, from the top's floorplan.
   * - ``scan-shift-ufd_tile``, ``scan-shift-ufd_pool``
     - Scan shift simulation of the level's netlist through every chain,
       with the activity of the shift run (``scan-shift`` runs both).
   * - ``workload-activity``
     - The bench's saturated workload run on the netlists of both levels,
       recorded as the activity for IR in func (``checks-ir`` runs it first).
   * - ``reset-check-ufd_tile``, ``reset-check-ufd_pool``
     - Four-state reset simulation of the level's synthesized netlist in
       Icarus (``reset-check`` runs both).
   * - ``capture-check``
     - The clock controller's testbench, which counts the pulses of every
       capture at its clock outputs.
   * - ``capture-sim-ufd_tile``, ``capture-sim-ufd_pool``
     - Scan capture simulation of the level's netlist, from a load through
       every chain to the unload, against the functional next state
       (``capture-sim`` runs both).
   * - ``signoff``
     - Every level to GDS and a whole ``signoff run``, the tile first, then
       the target check, the scan shift, the reset check, the capture check
       and the capture simulation. It takes hours and runs outside CI.
   * - ``handoff``
     - The hand-off views of both levels from their final databases (GDS,
       LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each
       mode), then the IR and hold reports, under ``HANDOFF``
       (``build/handoff`` unless given). ``handoff-views`` and
       ``handoff-reports`` build one part, and both are described in the
       Integration notes. The target reads the workload's and the shift
       simulation's activity files as they stand and does not build them.

On the routed top of run ``2026-12-25-ufd_pool-eco`` the ECO stage routed
1,745 nets in two rounds and held every other net. It left 196 routing
markers and 120 deck markers between routed and held wires, most of them
corner spacing, which led to the rule check between rounds. The checker
reads markers in held wiring that were there before the ECO (552 over the
whole routed tile, run ``2026-12-25-ufd_tile-eco-drc``), so a round is
judged only by the markers that its input lacks. The check has not yet run
in an ECO of the top.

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
   * - configuration, bench and mutants
     - ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
       for both levels, since each level draws its own mutants
     - a changed locked file, a design description that is untrue of the
       sources, a failing testbench run, fewer mutants caught than the bars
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
   * - clock controller
     - ``make capture-check``
     - a clock pulse, scan enable change or mux switch away from the test
       protocol's cycle, a pulse narrower than half a core period, or a
       failing assertion of the controller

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
     - at the floorplan, every memory fixed and unrotated with its pins on
       its west edge, the ring and frame memories in one row at the south
       edge below the west tile column, and the context memories in one
       column in the spine, centred on the die height within 2 um; once
       placed, the pin edge faces the cells on the memory's nets other than
       its clock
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
chains do not exist yet, so the memories are judged by their place and
orientation there, and the side that their cells take and the chains on
the placed top in ``make targets``. The check says so on a separate line.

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
``scan_en`` is the exception in shift. The clock controller changes a pair's
scan enable only while that pair's phase is stopped, at least four core
cycles away from any of its edges, so the top's register has one core period
to reach the tile pin and the tile keeps the other three. Its input delay in
shift is 1,176 ps, and the flow's constraints, which give it 550 ps of the
core period, stay the tighter of the two.

Target checks outside sign-off
------------------------------

The specification's targets that ``signoff`` does not measure are judged by
five scripts under ``flow/checks/``. Each prints one line for each target,
PASS or FAIL with its figure, then the count of both, and exits with 1 on a
miss or on any input that it cannot read. A miss that ``signoff/pending``
lists under the line's key (``shares-slvt-ufd_pool``, for example) prints
OPEN instead and does not fail the run, as in the floorplan target check.
Setting ``PENDING=/dev/null`` judges every line. ``make checks`` runs all five
on ``build/LEVEL/$(CHECK_DB).odb``, where ``CHECK_DB`` is ``final`` by default
and ``place`` judges the placed levels. ``make checks-shares``,
``checks-floorplan``, ``checks-ir``, ``checks-flat-timing`` and
``checks-clock-phases`` run one of them, with logs in ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - script
     - targets
     - reads
   * - ``shares.tcl``
     - hold buffers under 8% of the cell area, SLVT at most 25% of the
       cells, at each level
     - the level's database
   * - ``floorplan.tcl``
     - plain channels no wider than 10 um, bumps on the 50 um array in a
       checkerboard, none over the keep-out, every bump landed on a strap,
       sign-off's feed points on the bumps
     - the level's database and ``signoff/LEVEL.sources.toml``
   * - ``clock_phases.tcl``
     - each shift phase within 0.15 ns of its nominal offset, arrival spread
       within a phase under 100 ps, link registers near the mean arrival
     - the top's netlist and the tile's, flat, with SPEF when routed
   * - ``flat_timing.tcl``
     - setup at SS and hold at FF in every mode, across the hierarchy
     - the same netlists and SPEF
   * - ``ir.tcl``
     - static drop of each rail within the level's share, in func and shift
     - the level's database, its limits and feed points

``shares.tcl`` counts every standard cell but taps, fill and decap. Hold
buffers are the cells that ``repair_timing -hold`` inserts, which OpenROAD
names ``holdN``, so the check finds them by that name. On a copy of the placed
tile repaired for hold with a 250 ps margin it found 9,745 of them, 15.5% of
the cell area, and failed. A copy with every second RVT cell swapped to its
SLVT twin failed at 49.4% SLVT.

``floorplan.tcl`` measures a channel as the widest strip beside a macro that
holds no row and no other macro, sampled every micron along each side. It
finds the bumps as the M9 pins of VDD and VSS, and requires every point of
the level's sources file to lie on a pad (at the tile, on an M6 pin) of its
net. Utilization stays in ``targets.tcl``, which judges it with the other
floorplan targets in CI. A copy of the top with one VDD pad added in the
keep-out and one VSS pad moved by 1 um failed every bump line.

``clock_phases.tcl`` and ``flat_timing.tcl`` run in OpenSTA on the top's
netlist with the eight tiles as a separate netlist, written from the chosen
databases by ``make checks-netlists``. Each tile's SPEF is read under its
instance name (``read_spef -path``). The phases are timed in shift with
propagated clocks. A phase's offset is the mean arrival of its registers,
less k core periods, against the mean of phase 0, which holds the top's
registers as well as tiles 0 and 4. The clock controller's own flops hang
on the divider's outputs ahead of the muxes, some on the falling edge, and
are left out of the phases. In func the registers at both ends of every
tile link, clock gates aside, are held within 5% of the period of the mean
arrival of all registers. ``flat_timing.tcl`` times one mode at one corner
in each session with 5% derates. With ``CHECK_DB=place`` both scripts read
placed netlists without SPEF. The clocks are then ideal in the timing check,
and in the clock check they are the unbuffered nets, so the figures only show
that the arrivals are read.

On the routed top of run ``2026-12-25-ufd_pool-route``, read with the
parasitics of its sign-off run, the flat checks miss setup at SS and hold
at FF in func, hold at FF in shift, the spread of shift_ph0 at SS and FF, and
the port-register skew at SS. Setup in shift, the offsets and spread of
shift_ph1 to shift_ph3, and the port-register skew at FF pass. The misses,
with those of capture, stand in ``signoff/pending`` with their figures.

``ir.tcl`` runs ``analyze_power_grid`` on each rail at the typical corner,
as sign-off does, and compares the worst drop with 1.25 times the level's
share in its locked limits. The top is fed at its bump pads and the tile at
the points in ``signoff/ufd_tile.sources.toml``. The memories take the
specification's estimates and each tile instance at the top takes the power
of the tile's run, so the tile runs first. ``ACTIVITY`` names a VCD or
SAIF file and ``SCOPE`` its instance path. ``make checks-ir`` gives func the
workload's file (``build/power/workload.saif``, described below) with the
scope ``ufd_pool_tb/dut`` at the top and ``ufd_pool_tb/dut/u_tile_0`` at the
tile, and gives shift the file of the scan shift simulation. The drop at the
file's activity is scaled by 1.25. Without a file, a fixed toggle rate of 0.2
a core cycle in func and 0.5 a shift cycle in shift, raised by 1.25, stands
in, and the figures are estimates.

In func at least 95% of the level's cell pins, clock pins included, must take
their activity from the file, the same share that sign-off's power check asks
of its workload run. The rest is propagated by OpenSTA from default
probabilities, so below that share the figure no longer measures the
workload. The line ``ir-func-activity-LEVEL`` gives the count, and under 95%
the script fails without judging a drop. A wrong scope or a netlist other
than the database's shows up there. Shift prints the count as a note.

The running clocks of each mode are declared in the script, because this
OpenROAD build crashes in its power analysis on the mode SDCs' case analysis
and returns NaN on their generated clocks. Fed at a single point on each
rail, the placed tile failed at 29.9% on VDD and 28.3% on VSS.

``make power-sources`` writes ``signoff/ufd_pool.sources.toml`` and
``signoff/ufd_tile.sources.toml`` from the top's floorplan with
``flow/tcl/power_sources.tcl``. The top's points lie 4 um apart along the V8
arrays under each bump pad, and the tile's are the landings of the top's M7
straps on the M6 pins of ``u_tile_0``, in the tile's coordinates. Both files
are included by the level's sign-off configuration and must be written again
whenever the grid or the bump array changes, which ``floorplan.tcl`` shows.

Netlist simulations
-------------------

The scan shift and capture simulations and the reset check run on netlists
with cell models that ``tb/cells/cell_models.py`` writes from the ASAP7
Liberty files (the ``ff``, ``latch`` and ``statetable`` groups and the pin
functions) for the cells that the netlists use. The memories use the models in
``tb/models``. Under Verilator the flip-flops are plain edge-triggered
models. Under Icarus an edge from or to X, or an unknown clear or preset,
makes the state unknown unless it would not change, and a latch or clock
gate with an unknown enable does the same.

Scan shift
~~~~~~~~~~

``make scan-shift-LEVEL`` writes the netlist of the level's database with
``tb/scan/write_netlist.tcl`` (without taps and other cells that have no
signal pins) and simulates it in Verilator. The database is
``build/LEVEL/final.odb`` and can be changed with ``LEVEL_SCAN_ODB``, or a
netlist can be given directly with ``LEVEL_SCAN_NETLIST``. The pool netlist
is compiled together with the tile netlist, and its Verilator build takes
the lock ``build/verilator.lock`` because of its size. A run ends at the
bench's watchdog if it hangs in simulated time, and at a time-out if it
hangs in wall time, and either fails the target.

``tb/scan/chains.py`` first traces every chain in the netlist from
``scan_in[i]`` to ``scan_out[i]``, through the tiles at the top, and counts
its flip-flops and inversions. It follows buffers, inverters and any gate
whose other inputs are constant in shift (``test_mode`` high), so the gating
of ``scan_out`` is passed. A chain that ends, forks, reaches another output
or passes a tile other than the one its number gives (tile k, chain i at
``scan_in[M k + i]``) fails the target before simulation.

The testbench then shifts a pseudo-random stream 64 bits longer than the
longest chain into every chain and compares every bit that leaves each chain
with its input delayed by the traced length and inverted when the traced
inversion count is odd. At the tile level ``clk`` runs at the shift period
(4.704 ns) with ``scan_en`` and ``test_mode`` high. At the top the pool is
reset, ``test_mode`` is raised with ``core_rst_n`` high, and ``scan_en`` is
raised after a rising edge of ``scan_clk`` while ``core_clk`` and
``ahb_hclk`` run. Pair k shifts first 12 + k core cycles after the edge of
``scan_clk`` that registers ``scan_en`` and every 4 cycles from then on, as
the test protocol gives. Each chain is driven half a core cycle after the
nominal edge of its phase and strobed half a core cycle before the next, so a
chain that shifts one core cycle early or late fails. A chain of length zero
or with any mismatch fails, and the testbench then prints the length and
polarity that the observed stream fits, if any.

The results are in ``build/scan/LEVEL/shift``: ``chains.log`` from the
trace, ``run.log`` with one line per chain (phase, flip-flops, polarity, bits
compared, mismatches) and ``SCAN SHIFT PASS`` or ``FAIL``, and
``shift.saif``, the toggle counts of every net and cell pin from the start
of shifting (at the top, the edge of ``scan_clk`` that registers
``scan_en``) to the end of the run. Verilator counts the duration from time
0, so the reset and test entry before it lower the activity slightly (under
3% of the run at the top). OpenROAD reads the file with
``read_saif -scope tile_shift_tb/dut`` (or ``pool_shift_tb/dut``) for power
and IR drop in shift mode.

Scan capture
~~~~~~~~~~~~

``make capture-sim-LEVEL`` loads every chain by shift, passes one capture,
unloads every chain and compares each flip-flop with the state that the
level's functional logic gives from the loaded state. The netlists are
``LEVEL_SCAN_NETLIST`` as for the scan shift, or those given with
``LEVEL_CAPTURE_NETLIST`` (at the top, the pool netlist followed by the
tile netlist). The simulation uses the cell and memory models of the scan
shift in Verilator, without tracing, and the top's build takes the same
lock. Results are in ``build/capture-sim/LEVEL``, with each run's
``run.log``, ``unload.txt`` and ``judge.log`` in ``run`` (or in a folder
named after the fault).

``tb/scan/capture.py prepare`` traces the chains flip-flop by flip-flop, as
``chains.py`` does, and writes the load bits (pseudo-random, one stream a
chain, as long as the longest chain), a fixed random value for every data
input, and at the top a task that writes the contents and the read register
of every memory. The testbench holds the data inputs at those values for the
whole run, with ``core_rst_n``, ``ahb_hresetn`` and ``rst_n`` high.

At the top the testbench drives only the pins, and the pool's own clock
controller gives every clock. ``scan_en`` falls half a core cycle after the
second last load edge of the top, so that the last load edge is cycle 0 of
the test protocol, and rises again at cycle 2.5, so that F is 28. The
testbench writes the memories at cycle 15, when every clock is stopped, and
strobes each chain half a core cycle before each shift edge of its phase from
F + 12 on. It also records every rising edge at the output of the top's
core_clk mux, at the ``clk`` pin of every tile and at the output of the
fabric mux. Between the last load edge and the first unload edge each of them
must rise exactly at cycles 20 and 21 (the fabric mux at cycle 24 alone),
which ``run.log`` reports in a line ``CAPTURE PULSES PASS`` or ``FAIL``. The
tile has no controller, so its testbench gives ``clk`` the waveform of pair
0: shift edges every 4.704 ns, ``scan_en`` low from cycle 10 to cycle 34,
core_clk pulses at cycles 20 and 21, and the unload from cycle 40, strobed
one core cycle before each edge.

``tb/scan/capture.py judge`` then works out the expected state from the
netlist alone. It flattens the netlists, evaluates every cell from its
Liberty function in three values, and sets each flip-flop to the bit that
the load left in it, with the inversions along its chain. It traces the
clock pin of every scan flip-flop and memory through buffers, inverters and
clock gates to its source, which must be the output gate of a core_clk mux
of ``ufd_test_control`` (the top and the four pairs) or of its fabric mux,
or the tile's ``clk`` when the tile stands alone. Any other source, or an
inverted clock, fails the run. It then applies the two core edges and the
one fabric edge in that order. At each edge a flip-flop of that domain takes
its functional next state (scan enable low) when every clock gate on its
path has its enable high, keeps its state when one is low, and becomes
unknown when one is unknown and the state would change. The memories read
before they write, as their models do, from the contents that the testbench
wrote. The controller's own flip-flops stay unknown throughout.

The run fails on any mismatch, on any unknown expected bit, on a scan
flip-flop that no chain holds, when no bit is compared, and when a netlist, a
chain or a memory file is missing. At the top it also fails when the pulses
are not those of the test protocol. ``judge.log`` gives the clock sources
with their flip-flop counts, the reads and writes of each memory, the
mismatches of each tile and of the top, the first 40 mismatches by chain,
position and instance, and a last line ``CAPTURE SIM PASS`` or ``FAIL`` with
the bits compared, the bits that the capture changed, the edges held by clock
gates and the mismatches. ``CAPTURE_SIM_FAULT=pulse`` takes the capture edge
at cycle 21 away (at the top from ``u_tile_3`` only, by forcing its ``clk``
pin low for that core cycle), which must fail.

The expected state comes from the netlist's logic and not from the RTL,
because the registers cannot be loaded into the RTL by name. Synthesis
recoded the tile's job phase as 12 one-hot flip-flops, so a random load has
no RTL value, it left 90 tile flip-flops without a register name, and it
merged equal registers (the controller's five scan-enable bits are one
flip-flop). The netlists' logic is held to the RTL by sign-off's ``rtl`` and
``gatesim`` checks. This simulation adds the scan path, the chains' order
and polarity, the scan enables and the capture pulses that the controller
gives through the clock trees.

Workload activity
~~~~~~~~~~~~~~~~~

``make workload-activity`` writes the netlists of
``build/LEVEL/$(CHECK_DB).odb`` (or ``LEVEL_POWER_ODB``) to ``build/power``
and builds the top-level testbench on both of them in Verilator, with the
cell and memory models of the scan shift simulation, under the same lock. It
then runs ``+test=workload`` twice. The first run must end in ``BENCH PASS``,
which shows that the netlists decode the saturated case as the RTL does. In
the second, ``tb/power/pool_activity.sv``, bound into the testbench, records
the toggle counts of every net and cell pin from the first syndrome word
taken to the AHB read that finds ``JOBS_DONE`` at the expected count, the
window of the ``cycles_per_job`` figure, and ends the run there. Tracing
the testbench's forked tasks stops the Verilator build with an internal
error in V3Localize. With the testbench's variables kept public
(``tb/power/workload.vlt``) the build passes, so the testbench's file stays
traced and with it the pool that it instantiates. The package, the port
monitor and the recorder are not traced. With the testbench's file left
untraced, the top's own cells were dropped (0.6% of its pins annotated).
Verilator counts ``DURATION`` and ``T0`` from time
0 even when ``$dumpvars`` comes later, so ``tb/power/saif_window.py`` takes
the time before the window out of both. The result is
``build/power/workload.saif``. The tile's activity is that of ``u_tile_0`` in
the same run, the tile that draws the most power of the eight (1.99 mW
against a mean of 1.68 mW on the routed tile), so every tile at the top
counts with the busiest one's power.

Reset check
~~~~~~~~~~~

``make reset-check-LEVEL`` simulates ``build/LEVEL/synth.v`` (the top with
the tile netlist) in Icarus with every flip-flop unknown at the start. The
resets are asserted just after time 0 and held for their minimum lengths
(8 core_clk cycles for ``core_rst_n``, 2 ahb_hclk cycles for
``ahb_hresetn``), then released. Every data input is unknown and every valid,
select and mode input is low. From the release on, for 200 core cycles, the
check fails on any unknown sample of a control output:

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
   * - ``ufd_pool``
     - ``syn_ready``, ``frm_req_ready``, ``frm_rsp_valid``, ``scan_clk``,
       every ``scan_out`` bit (``test_mode`` low), ``ahb_hreadyout`` and
       ``ahb_hresp`` on every ahb_hclk cycle
   * - ``ufd_tile``
     - ``dn_ready``, ``up_valid``

Data outputs (``frm_rsp_data``, ``ahb_hrdata``, ``up_data``) are not
checked, because their valid is low. Other netlists are given with
``LEVEL_RESET_NETLIST``. Icarus comes from the Debian package ``iverilog``.

Capture check
-------------

``make capture-check`` simulates ``ufd_test_control`` with its clock muxes in
Verilator, from ``tb/control/capture_tb.sv``. The bench drives ``test_mode``
and ``scan_en`` as a tester does, changing ``scan_en`` on the falling edge of
``scan_clk``, and records every edge of ``top_clk``, each ``pair_clk``,
``fabric_clk`` and the scan enables. Each capture is judged from its cycle 0
to the first shift edges after cycle F against the cycles of the test
protocol. Every shift edge and the two core_clk pulses of the top and the
pairs must come on exactly those edges, the one shift_ph0 pulse of
``fabric_clk`` at cycle 24, the scan enables at cycles 10 and F + 6, the mux
selects at cycles 11 and F + 2, and every phase gate within its four cycles.
All five muxes of the top and the pairs must be on core_clk at cycle 19 and
on their phases at F + 9. A scan enable that changes less than six core
cycles from a rising edge of a clock that it serves, or less than five from a
falling edge, fails the run, and so does any high or low time of a clock
output under half a core period. ``scan_clk`` must keep a period of four core
cycles in test mode and stay low outside it. At each entry the rising edges
of ``scan_clk`` from ``test_mode`` to F must be exactly those of the test
protocol, the first on the third core_clk edge after ``test_mode`` rises, so
an edge together with ``test_mode`` or one that registers no ``scan_en``
fails the run. At each exit the divider must be back in its reset state
within nine core cycles. The bench also records the level of shift_ph0 when
the last mux leaves its phase, which is where a divider stopped by the muxes
alone would rest, and the run fails unless an entry follows an exit at which
it was high.

.. list-table::
   :header-rows: 1

   * - part of the run
     - what it covers
   * - power-up
     - core reset at its minimum length, then 24 core cycles in which the
       top and the pairs follow core_clk and the fabric follows ahb_hclk
   * - five entries
     - at most four core_clk pulses after ``test_mode`` rises, the first
       ``scan_clk`` edge 2.5 core cycles after it, and the first shift edge
       at F + 12, with ``scan_en`` raised together with ``test_mode`` or 3
       to 5 ``scan_clk`` edges later. Two entries follow exits at which
       shift_ph0 was high as the last mux left its phase.
   * - eight captures
     - ``scan_en`` low for 1, 2, 7, 8 and 13 ``scan_clk`` edges, so that
       F is 28, 32 and 52
   * - five exits
     - ``test_mode`` falling 0.5 to 3.5 core cycles after a shift edge, and
       once 3.5 core cycles after cycle 28 of a capture, then the divider in
       its reset state and 24 core cycles on core_clk and ahb_hclk from the
       ninth core cycle on

The controller's own assertions run as well and fail the run.
``CAPTURE_FAULT=pulse`` builds the bench against a copy of the controller
with a third core_clk pulse, and ``CAPTURE_FAULT=hold`` against one whose
scan enables rise two cycles late, four cycles ahead of the first shift
edge, which the controller's assertion still accepts. ``CAPTURE_FAULT=entry``
builds it against one whose divider stops wherever the muxes leave it at an
exit. All three must fail. Builds and logs are in ``build/capture/``.
