Integration notes
=================

The decoder pool is delivered as one hard macro, ``ufd_pool``, which holds
its eight ``ufd_tile`` instances and seven memories. The chip places four
copies. Each copy needs its own supply bumps, a core clock, a fabric clock
and the AHB-Lite, syndrome, frame and test connections described below, and
it leaves a 60 um square at one corner for the chip's process and voltage
monitor. ``make handoff`` writes the views and reports that these notes refer
to, from the final databases of both levels (see Views).

.. note::

   The figures below come from the top of run
   ``2026-12-25-ufd_pool-route``, the tile of run
   ``2026-12-24-ufd_tile-signoff-2`` and the hand-off built on them (run
   ``2026-12-25-handoff-trial``). The run that made each figure is named with
   it, and all of them will be replaced by those of the release run. The pool
   is not signed off (see Open items).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``ufd_pool``
     - ``ufd_tile``
   * - outline
     - 184.896 x 530.280 um
     - 56.592 x 113.184 um
   * - signal layers
     - M1 to M7
     - M1 to M6
   * - supply pins
     - 40 bump pads on M9
     - M6 straps, joined by the top's M7
   * - keep-out
     - 124.896 to 184.896 um in x, 470.280 to 530.280 um in y
     -
   * - orientation analysed
     - R0
     - R0 (west column) and MY (east column)

The LEF abstract obstructs every layer that the pool uses over its whole
outline, except the keep-out. There the device layers and M1 to M7 are open,
since the pool places and routes nothing inside it, and M8 and M9 stay
obstructed, because the pool's grid runs over it. The chip's monitor must
therefore fit under M8. Only the R0 placement has been analysed, and a
mirrored copy moves the pins, the keep-out and the bump checkerboard with it.

The memories are the platform's ``fakeram`` models, which have LEF and
Liberty but no layout. The GDS holds an empty cell of each memory's name,
and it is an estimate of the pool's layout until real memories replace
them.

Pins
~~~~

Every signal pin is on the west or south edge. The pin placer interleaves
the groups within each span, so exact positions must be taken from the LEF
(or from ``reports/layout-ufd_pool.csv``, which lists each pin with its edge,
layer and box). Positions are from the lower left corner of the outline
(run ``2026-12-25-handoff-trial``).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - span
     - pins
   * - ``core_clk``, ``core_rst_n``, syndrome ingress (``syn_``), frame port
       (``frm_``)
     - west
     - M4
     - y = 40.86 to 67.74 um
     - 141
   * - AHB-Lite (``ahb_``)
     - south
     - M5
     - x = 1.12 to 110.94 um
     - 88
   * - ``test_mode``, ``scan_en``, ``scan_in[113:0]``, ``scan_out[113:0]``,
       ``scan_clk``
     - south
     - M5
     - x = 1.69 to 117.08 um
     - 231

The ports themselves are listed in the interface specification (section Pool
ports).

Bumps
~~~~~

Bumps stand on a 50 um array centred on the outline, VDD and VSS in a
checkerboard. Each is an 18 um square pad on M9, drawn as six 2 um fingers,
and the fingers are the pool's supply pins in the LEF. The chip's bump map
must place a bump on each pad.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - columns
     - x = 17.44, 67.44, 117.44, 167.44 um
   * - rows
     - y = 15.12 + 50 n um, n = 0 to 10
   * - net
     - VDD where column and row index add to an even number, else VSS
   * - pads
     - 40 (20 VDD, 20 VSS)
   * - sites left out
     - (117.44, 465.12), (167.44, 465.12), (117.44, 515.12),
       (167.44, 515.12), whose pads would reach over the keep-out

Power
-----

The pool draws the following power at the workload's activity. The figures
include 28 mW for the memories, which are the specification's estimates (5
mW per ``fakeram_256x128``, 3 mW per ``fakeram_256x64`` and 2 mW for
``fakeregfile_64x64``), and each tile at its own run's power. They rest on
the typical corner and on the gate-level activity of the sustained workload
at its highest defect density (func) and of the scan shift simulation
(shift), and are those that the IR analysis uses (run
``2026-12-25-handoff-trial``).

.. list-table::
   :header-rows: 1

   * - mode
     - pool
     - current per rail at 0.7 V
     - of it, each tile
   * - func
     - 53.8 mW
     - 76.9 mA
     - 1.9 mW
   * - shift
     - 83.2 mW
     - 118.9 mA
     - 4.5 mW

VDD and VSS carry the same current. Sign-off's own power figure for the top
is 76.8 mW, of which 64.3 mW are the memories by their Liberty, so the pool's
power rests mostly on the memories until real ones replace the models (run
``2026-12-25-ufd_pool-route``).

IR drop
~~~~~~~

The specification allows 3% of the supply per rail at 1.25 times the
workload. The pool takes all of it, with 1.8% at the workload's own power for
the top and 0.6% inside a tile, which is 2.25% and 0.75% at 1.25 times. The
analysis feeds every bump pad at exactly 0.7 V, so the drop in the chip's
package, bumps and redistribution comes on top of the pool's and must be
budgeted by the chip.

.. list-table:: Worst drop at 1.25 times the activity (run 2026-12-25-handoff-trial)
   :header-rows: 1

   * - level
     - mode
     - VDD
     - VSS
     - share of the level's limit
     - where
   * - top
     - func
     - 2.09%
     - 1.51%
     - 93%, 67%
     - VDD at the frame memory, VSS at the first ring memory
   * - top
     - shift
     - 1.19%
     - 1.10%
     - 53%, 49%
     - as in func
   * - tile
     - func
     - 0.09%
     - 0.11%
     - 12%, 15%
     - VDD at a clock buffer by the pin edge, VSS at the clock root in the
       middle
   * - tile
     - shift
     - 0.05%
     - 0.05%
     - 7%, 7%
     - clock buffers by the pin edge

Sign-off's IR check of the top gives VDD 1.69% (run
``2026-12-25-ufd_pool-route``).

The drops of the two levels add where a tile stands. At each tile position
the top's worst drop on its M7 straps over the tile is added to the tile's
own worst drop. The worst sum is 0.63% in shift (VSS) and 0.43% in func
(VDD), both at tile positions, against the 3%. ``u_tile_7`` is the only tile
within one bump pitch of the keep-out (10.1 um below it), and it has the
largest sum in shift, 0.59% on VDD and 0.63% on VSS, where the others stay at
or under 0.47%. The worst drop of the pool as a whole stays the top's own, at
the memories in the south-west pocket.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - relation
   * - core_clk
     - ``core_clk``, input
     - 850 MHz (1.176 ns)
     - the tiles, the memories and every core register
   * - ahb_clk
     - ``ahb_hclk``, input
     - 500 MHz (2.0 ns)
     - asynchronous to core_clk
   * - scan_clk
     - ``scan_clk``, output
     - core_clk divided by four, in test mode only
     - shift_ph0 of the pool's divider, low while ``test_mode`` is low

Insertion delays from each clock pin to the pool's registers, as the pool's
Liberty gives them (rising edge, shortest and longest path, run
``2026-12-25-handoff-trial``), and sign-off's mean arrival at the top's
registers (run ``2026-12-25-ufd_pool-route``):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk, shortest and longest
     - core_clk, mean
     - ahb_hclk, shortest and longest
     - ahb_hclk, mean
   * - SS
     - 81 to 922 ps
     - 788 ps
     - 80 to 744 ps
     - 741 ps
   * - TT
     - 64 to 695 ps
     - 592 ps
     - 64 to 550 ps
     - 542 ps
   * - FF
     - 54 to 568 ps
     - 482 ps
     - 54 to 442 ps
     - 431 ps

Port budgets count from the mean arrival (see Port budgets).

In shift, ``scan_clk`` leaves the pool through one AND gate after the
divider. Pair k (tiles k and k+4) shifts on shift_phk, whose rising edge
follows that of ``scan_clk`` by k core_clk periods, and the top's own chains
shift on shift_ph0 with pair 0. The table gives the latency of each rising
edge from its nominal edge at the ``core_clk`` pin, at the pin of
``scan_clk`` and at the registers of each phase (run
``2026-12-25-handoff-trial``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``scan_clk`` pin
     - shift_ph0 registers
     - shift_ph1 to shift_ph3 registers
   * - SS
     - 440 to 522 ps
     - 1,089 ps
     - 602 to 631 ps
   * - FF
     - 235 to 277 ps
     - 645 ps
     - 350 to 366 ps

The registers of the top and pair 0 therefore take their edge 570 to 650 ps
after the edge at the ``scan_clk`` pin at SS (370 to 410 ps at FF), and those
of pairs 1 to 3 take theirs 80 to 190 ps (70 to 130 ps) after the
``scan_clk`` edge that leads them by k core_clk periods. Both lie well
inside the 2 ns windows of the scan pins. The spread of shift_ph0 over its
registers is 237 ps at SS (target checks of run ``2026-12-25-ufd_pool-route``),
over the specification's 100 ps, and is an open item.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - assertion and release
     - minimum length
   * - ``core_rst_n``
     - core_clk
     - asserted asynchronously, released through a two-flop synchronizer
     - 8 core_clk cycles
   * - ``ahb_hresetn``
     - ahb_hclk
     - released synchronously to ``ahb_hclk``, as AHB-Lite requires, and
       timed as an AHB-Lite input
     - 2 ahb_hclk cycles

Either reset may be applied alone. After a core reset ``syn_ready`` stays
low until the configuration has been copied back into the core, and
``frm_req_ready`` until the 64 frame rows have been cleared. The delays are
given in the specification (sections Resets, and Registers and crossings).
``core_rst_n`` also clears the clock controller, so it must stay high from
the entry into test mode to the exit from it.

Test
----

The pool has 114 scan chains, 8 in each tile and 50 in the top, of at most
328 flops, and an on-chip clock controller that makes every capture from
``scan_en`` alone. The full sequence with its core_clk cycle counts is in
the specification (section Test protocol). The chip's tester sees it as
follows.

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - timing
   * - entry
     - ``core_rst_n`` high, ``test_mode`` raised, then ``scan_en`` high
     - The core and pair clocks give at most four more core_clk pulses and
       stop, and the pool waits as in capture. Shifting starts 12 to 15
       core_clk cycles after the ``scan_clk`` edge that registers ``scan_en``
       high.
   * - shift
     - ``scan_in`` and ``scan_en`` driven, ``scan_out`` strobed
     - One shift per ``scan_clk`` period (4.704 ns). Inputs are stable from
       2 ns before to 0 ns after the rising edge of the chain's phase, and
       outputs are stable for the 2 ns before the next one. A full load takes
       328 periods.
   * - capture
     - ``scan_en`` low for at least one ``scan_clk`` edge
     - Launch and capture at core_clk cycles 20 and 21 after the edge that
       registers ``scan_en`` low, and one fabric pulse at 24. With
       ``scan_en`` high again at the next edge, the first shift edge follows
       at cycle 40, ten ``scan_clk`` periods after cycle 0.
   * - exit
     - ``test_mode`` lowered
     - Every clock runs from ``core_clk`` or ``ahb_hclk`` again within nine
       core_clk cycles, and ``scan_clk`` and every ``scan_out`` are low.

.. list-table:: Scan pin map
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
     - clock in shift
   * - 8 k to 8 k + 7, k = 0 to 3
     - chains 0 to 7 of ``u_tile_k``
     - shift_phk
   * - 8 k to 8 k + 7, k = 4 to 7
     - chains 0 to 7 of ``u_tile_k``
     - shift_ph(k - 4)
   * - 64 to 113
     - the top's chains 0 to 49
     - shift_ph0

Every stage of a chain inverts (the scan flops have only an inverted
output), so ``scan_out`` shows the complement of the last flop and the first
flop takes the complement of ``scan_in``. The specification (section Scan)
gives the chains' order and lengths.

Port budgets
------------

Each budget is the part of the period left to the chip, counted from the
pool's mean clock arrival at the port registers. It assumes that the chip's
register at the other end is clocked in step with that arrival (see Clocks),
that every input is driven by a ``BUFx4_ASAP7_75t_R`` or a stronger driver,
and that every output drives at most 10 fF. The chip's wire to the pin is
part of its budget. A minimum delay of 0 means that an input may change at
that arrival, and no earlier.

.. list-table::
   :header-rows: 1

   * - pins
     - func
     - capture
     - shift
   * - ``syn_``
     - 470 ps, core_clk
     - 470 ps, core_clk
     - 2,000 ps, shift_ph0
   * - ``frm_``
     - 530 ps, core_clk
     - 530 ps, core_clk
     - 2,000 ps, shift_ph0
   * - ``ahb_``
     - 1,000 ps, ahb_clk
     - 1,000 ps, shift_ph0
     - 2,000 ps, shift_ph0
   * - ``test_mode``, ``scan_en``
     - 470 ps, core_clk (held static)
     - 470 ps, core_clk
     - 2,704 ps in, shift_ph0
   * - ``scan_in``, ``scan_out``
     - hold only
     - ``scan_out`` within 2,704 ps
     - 2,704 ps in and 2,000 ps out, the chain's phase
   * - ``core_rst_n``
     - within one core_clk period, no hold check
     - held high
     - held high

The limits themselves and their reasons are in the constraints of each mode
(``constraints/ufd_pool``). The tile's port budgets (626 ps on each side of a
link, 4,154 ps in shift) concern only the top.

Views
-----

``make handoff`` builds every view from ``BUILD/LEVEL/final.odb``,
``final.gds`` and ``final.spef``, and writes them under ``HANDOFF/LEVEL/``
(``HANDOFF`` is ``BUILD/handoff`` unless given). The views are not kept in
the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the final layout, the top's holding the tile's cells
   * - ``LEVEL.lef``
     - abstract with the pins on their edges, obstructions by layer and
       the supply pins (the tile's is the LEF that the top reads)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own
   * - ``LEVEL.v``, ``LEVEL_supplies.v``
     - netlist without taps and fill, and the same with VDD and VSS
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics, all three equal because the platform has one RC corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - the constraints of each mode as the timer reads them, in ps and fF,
       with clocks propagated

Liberty is written without the ports' driving cell, which
``write_timing_model`` would otherwise count into every arc. The tile's comes
from its flow constraints, which leave ``test_mode`` and ``scan_en`` free, so
it serves every mode of the top. The pool's comes from its func
constraints, so it times the pool in func only. For shift and capture the
chip must time the pool from its netlists, parasitics and SDC.

For a flat timing run, read both netlists, link ``ufd_pool``, read the top's
SPEF, and read the tile's SPEF once for each instance with ``-path u_tile_k``.
In shift and capture the top's constraints end the scan-enable paths at the
tiles' ``scan_en`` pins with four core cycles. A flat run must give the same
cycles through those pins into the tiles' flops (``set_multicycle_path
-setup -start 4`` and ``-hold -start 5`` from
``u_test_control.scan_enable[*]`` through ``u_tile_*/scan_en``), as the
project's flat timing check does. The memories have one timing view for every
corner, and the constraints derate them by 10%.

Reports
~~~~~~~

``make handoff`` also writes ``HANDOFF/reports/``. The IR runs read the
workload's activity (``make workload-activity``) and the shift simulation's
(``make scan-shift``) as they stand, so those must have run on the same
databases first.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ir.txt``
     - worst drop per rail, level and mode, where it lies, each level's
       share of its limit, the sum of both levels at each tile position,
       the tile beside the keep-out, and the bump array
   * - ``ir-LEVEL-MODE-RAIL.png``
     - drop map
   * - ``ir/``
     - logs of the project's IR check, cell voltages and the top's M7 drop
       map
   * - ``hold.txt``
     - Worst path, slack and endpoint counts of hold for each level alone
       and flat, in func, shift and capture at SS and FF. It also gives each
       level's hold-buffer share of its cell area and the scan clock's
       latencies.
   * - ``hold/``
     - the timer's logs with the five worst paths of each run
   * - ``layout-LEVEL.csv``
     - outline, blocks, keep-out, pins and supply pins

Hold
~~~~

``hold.txt`` of run ``2026-12-25-handoff-trial`` gives these figures. The
top alone is timed with the tile's hand-off Liberty, and the flat run with
both netlists and both SPEF files.

.. list-table:: Worst hold slack and failing endpoints
   :header-rows: 1

   * - view
     - func SS
     - func FF
     - shift SS
     - shift FF
     - capture SS
     - capture FF
   * - tile alone
     - +30.2 ps
     - +9.7 ps
     - +30.2 ps
     - +9.7 ps
     - +30.2 ps
     - +9.7 ps
   * - top alone
     - -22.0 ps, 1
     - -11.6 ps, 1
     - -27.1 ps, 1
     - -19.5 ps, 317
     - -22.0 ps, 1
     - -11.6 ps, 1
   * - flat
     - -29.2 ps, 1
     - -15.1 ps, 3
     - -36.8 ps, 1
     - -31.4 ps, 329
     - -29.2 ps, 1
     - -15.1 ps, 3

The worst path of every top and flat run is the same, from ``scan_in[69]``
into ``g_tile[0].u_link.down_spine_inverted[37]``, whose clock comes late
through a delay chain. The port's input delay counts from the mean clock
arrival, which the flat run takes over the tiles' registers as well, so the
same path reads 4 to 12 ps worse flat. Hold cells take 1.75% of the tile's
cell area, 6.13% of the top's and 3.09% of the whole pool's, against 8%. The
top's share counts all 7,548 hold cells of its routed database, as the flow's
stage report of run ``2026-12-25-ufd_pool-route`` does, with the delay chains
ahead of tile and controller inputs that ``hold.txt`` left out.

Open items
----------

The pool is not signed off. ``signoff/pending`` lists every open item with
its figure. Those that concern the chip are:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for the chip
   * - setup at SS in func and capture
     - -27.9 ps on 22 endpoints in the frame unit and the tournament
     - none at the ports, but the pool misses 850 MHz at SS by that much
   * - hold at SS, TT and FF
     - -12.3 ps (FF) to -19.8 ps (SS) at one endpoint in func and capture,
       -26.5 ps (SS) in shift, 319 endpoints at FF in shift
     - the pool's own paths, from ``scan_in[69]`` and inside the top
   * - clock slew and port-register skew
     - 220 ps of clock slew on ``u_frame_unit.frm_rsp_valid``, 70.4 ps of
       skew on ``u_ingress.ready_q``
     - ``frm_rsp_valid`` and ``syn_ready`` leave their port registers later
       than the budget assumes
   * - data slew
     - 0.349 ns on one clock-gate enable
     - none at the ports
   * - shift_ph0 spread
     - 237 ps at SS, 172 ps at FF
     - the top's chains and pair 0 shift over a wider window
   * - channels beside the tiles
     - 10.04 um against 10 um
     - none

These figures come from the layout of run ``2026-12-25-ufd_pool-route``,
which predates the RTL changes for test entry and for the stale preemption
decision and victim. The test entry count is now stated in the test
protocol and checked by ``make capture-check``, and the netlist capture
simulation passed on both routed netlists (run
``2026-12-25-ufd_pool-capture``).

Not built by ``make handoff``: layout views of the memories, a Liberty of
the pool in shift or capture, and an LVS of the pool's GDS against its
supplied netlist at the chip.
