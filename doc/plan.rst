Hummingbird-UFD decoder pool
============================

Hummingbird-UFD decodes 32 distance-7 surface-code patches with a union-find
decoder. Eight identical growth-engine tiles (``ufd_tile``) stand around a top
(``ufd_pool``) that accepts syndrome rounds, keeps them in a ring, schedules
decoding jobs by deadline, saves and reloads preempted jobs, and applies the
resulting corrections to a Pauli frame for each patch and check type. The pool
is built in ASAP7 for 850 MHz at the slow corner. The chip carries four pools.

Everything runs on the core clock except the AHB-Lite register file, which runs
on the fabric clock. The port and register tables are in the Interface
specification.

Decoding job
------------

A job decodes one window of D consecutive syndrome rounds of one patch for one
check type. D is the RTL parameter ``WINDOW_ROUNDS`` (4 to 6). The implemented
value is 4, the depth at which the synthesized tile comes nearest its planned
size.

Patch layout
~~~~~~~~~~~~

Data qubit q = 7 r + c sits at row r and column c (0 to 6). Checks sit on the
corners (i, j), i and j from 0 to 7, and touch the data qubits (i-1, j-1),
(i-1, j), (i, j-1) and (i, j) that exist. A check is of type X when i + j is
even and of type Z when it is odd. All 36 inner checks (i and j from 1 to 6)
are used. Of the weight-2 checks, the X checks on rows 0 and 7 and the Z
checks on columns 0 and 7 are used. Each type then has 24 checks, numbered 0 to
23 in row-major order of (i, j). The syndrome word carries the X checks in bits
23:0 and the Z checks in bits 47:24. Type 0 is X and type 1 is Z.

Every data qubit touches one or two checks of each type (35 touch two, 14
touch one).

Decoding graph
~~~~~~~~~~~~~~

The graph of a window has V = 24 D vertices and one boundary vertex B. Vertex
v = 24 k + c is check c in layer k. B has index V. Pointers are
P = ceil(log2(V + 1)) bits wide.

The E = 73 D edges are numbered as follows. Every edge e has endpoints a(e)
and b(e) with a(e) < b(e).

.. list-table::
   :header-rows: 1

   * - edges
     - index
     - a
     - b
   * - space edge of qubit q in layer k
     - 49 k + q
     - 24 k + c1
     - 24 k + c2, or B when q touches one check
   * - time edge of check c between layers k and k+1
     - 49 D + 24 k + c, k < D-1
     - 24 k + c
     - 24 (k+1) + c
   * - future edge of check c
     - 49 D + 24 (D-1) + c
     - 24 (D-1) + c
     - B

c1 < c2 are the two checks of the type that qubit q touches.

Detection events
~~~~~~~~~~~~~~~~

S(n) is the 24-bit syndrome of the job's type in the patch's n-th accepted
round since it was enabled, with S(-1) = 0. Window w covers rounds D w to
D w + D - 1. The defect of vertex 24 k + c is bit c of S(D w + k) xor
S(D w + k - 1). Layer 0 is also xored with the 24-bit carry that the previous
window of the same patch and type left (zero for window 0).

Algorithm
~~~~~~~~~

The algorithm is fixed to the bit, so that the RTL and the reference model
agree on every frame and carry bit. Microarchitecture may differ where the
result cannot.

State
  Each edge has a 2-bit state: 0 empty, 1 half grown, 2 full and outside the
  forest, 3 full and in the forest. Each vertex and B has a defect bit d, an
  activity bit, a parent pointer, and a root entry of parity and boundary bits.

Load
  Every edge is empty. For v < V: d(v) is the defect, parent(v) = v,
  parity(v) = d(v), boundary(v) = 0 and active(v) = d(v). For B: d = 0,
  parent = B, parity = 0, boundary = 1, active = 0.

Steps
  While any vertex is active, the engine runs a grow step followed by a merge
  phase. A job with no defect goes straight to peeling.

Grow step
  All edges change together. For an edge in state 0 or 1, let
  n = active(a) + active(b). State 0 becomes 1 when n = 1 and 2 when n = 2.
  State 1 becomes 2 when n >= 1. An edge that becomes full in this step is
  marked new.

Merge phase
  The new edges are taken one at a time in increasing index. For edge e,
  ra = parent(a) and rb = parent(b). If ra = rb the edge stays in state 2.
  Otherwise it moves to state 3 and the clusters merge. The survivor s is the
  lower of ra and rb, and the other root l is absorbed. parity(s) becomes
  parity(ra) xor parity(rb) and boundary(s) becomes boundary(ra) or
  boundary(rb). Every vertex whose parent is l gets parent s, and every vertex
  whose parent is s or l gets active = parity(s) and not boundary(s), both
  from the new values. The next edge sees all of these changes.

  The parent pointer of a vertex is therefore always its root, so a find is
  one read of the parent array and one compare. The merge loop cannot be
  pipelined past that read, because each union can change the next edge's
  roots.

Peel
  Peeling runs in rounds over the forest (edges in state 3). In a round,
  deg(v) counts the forest edges at v, and v is a leaf when v < V and
  deg(v) = 1. B is never a leaf. A forest edge is removed in this round when a
  or b is a leaf. Its source is a if a is a leaf, else b, and its destination is
  the other end. A removed edge moves to state 2 and its correction bit is
  d(source). Every vertex then takes d(v) xor the d(source) of each removed
  edge whose destination it is, all from the values before the round. Peeling
  ends when the forest is empty.

Result
  Bit q of the frame delta is the xor of the correction bits of the space edges
  of qubit q over all layers. Bit c of the carry is the correction bit of the
  future edge of check c.

The correction is the same for any peel order, because each forest edge is
corrected exactly when the part of its tree that does not contain the root (B,
where present) holds an odd number of defects. The round rule is fixed so that
the peel unit is parallel and local.

Saved state
~~~~~~~~~~~

A preempted job is saved at a step boundary, which is after a merge phase and
before the next grow step, or before the first grow step. Nothing of a phase is
in flight then, so the state is the list below. A preempt that reaches a tile
in the peel or result phase is ignored, and the job finishes.

.. list-table:: Saved state, in order from bit 0 of the first state beat
   :header-rows: 1

   * - field
     - bits
     - D = 4
     - D = 5
     - D = 6
   * - grow steps done (saturating)
     - 8
     - 8
     - 8
     - 8
   * - defect d, vertices 0 to V-1
     - V
     - 96
     - 120
     - 144
   * - activity, vertices 0 to V-1
     - V
     - 96
     - 120
     - 144
   * - edge states
     - 2 E
     - 584
     - 730
     - 876
   * - parent pointers, vertices 0 to V
     - P (V+1)
     - 679
     - 847
     - 1,160
   * - parity, vertices 0 to V
     - V+1
     - 97
     - 121
     - 145
   * - boundary, vertices 0 to V
     - V+1
     - 97
     - 121
     - 145
   * - total
     -
     - 1,657
     - 2,067
     - 2,622
   * - state beats of 64 bits
     -
     - 26
     - 33
     - 41
   * - context rows of 128 bits
     -
     - 13
     - 17
     - 21

Field i of a vector is at offset base + i times the field width. The last beat
is padded with zeros. Every size fits the 30 rows that the context slot gives.

Growth-engine tile
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - link interface
     - takes down-link beats, sends up-link beats, and runs the save and reload
       sequences over the state registers
   * - growth array
     - one cell per edge with its 2-bit state and new mark, all stepping
       together on a grow broadcast
   * - vertex array
     - defect and activity bits of every vertex, updated by the union unit's
       broadcast
   * - find-and-union
     - parent array and root table, two find ports (one for each end of the
       edge), the merge of one new edge at a time
   * - peel unit
     - the parallel peel rounds, the correction bits and the frame delta and
       carry
   * - job control
     - load, grow, merge, peel and result, and the preempt request

A tile takes one job at a time. It is idle after reset and after it has sent
the CARRY beat or the last SAVE beat of a job. It accepts a JOB or RELOAD only
when idle, and the top never sends one otherwise.

Link protocol
-------------

Each tile has a 64-bit down link (``dn_valid``, ``dn_ready``, ``dn_data``) from
the top and a 64-bit up link (``up_valid``, ``up_ready``, ``up_data``) to it.
Bits 63:61 of a header beat give its kind. Bits 60:56 carry the patch and bit
55 the type. Reserved bits are sent as 0 and ignored.

.. list-table::
   :header-rows: 1

   * - kind
     - link
     - beats
     - content
   * - 1 JOB
     - down
     - 3
     - beat 0 bits 47:0 hold defects 47:0, beat 1 defects 111:48, beat 2
       defects 175:112 (zero beyond V-1), with the carry already folded in
   * - 2 RELOAD
     - down
     - 1 + S
     - header, then the S state beats in the saved order
   * - 3 PREEMPT
     - down
     - 1
     - header only, patch and type are 0
   * - 4 FRAME
     - up
     - 1
     - bits 48:0 hold the frame delta
   * - 5 CARRY
     - up
     - 1
     - bits 23:0 hold the carry
   * - 6 SAVE
     - up
     - 1 + S
     - header, then the S state beats

State beats carry no kind field. The receiver counts them after the header.
S is 26 at D = 4.

Transfers
~~~~~~~~~

A beat is transferred in every cycle in which its valid is high at the
receiver's pin register. Both sides register every link pin, so a ready level
takes effect one cycle after the sender's pin register has seen it.

Down link
  The tile takes every beat while it is out of reset, and holds ``dn_ready``
  high from the first cycle after its reset ends. The top sends only while its
  copy of ``dn_ready`` is high.

Up link
  ``up_ready`` is advance notice. The tile sends a SAVE or CARRY beat only in a
  cycle in which its pin register of ``up_ready`` holds 1. The top takes every
  beat that arrives, so it lowers ``up_ready`` while its receive buffer of that
  tile still has room for the beats in flight. With the tile's pin registers,
  the top's link register and the spine stage, at most five beats arrive after
  the top's logic lowers ``up_ready``. The buffer holds 8 beats, and
  ``up_ready`` is high only while at least 6 entries are free. A FRAME beat does
  not wait for ``up_ready``. The tile sends it only when its output register is
  empty, and the top steers it into the frame pipe, which never stalls.

Answers and the preempt race
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job ends with a FRAME beat followed by a CARRY beat, or with SAVE and its
state beats. The top sends at most one PREEMPT to a job, and only after the
job's last JOB or RELOAD beat, because a PREEMPT between the beats would be
taken as data. A tile that receives PREEMPT between a JOB or RELOAD header
and the start of its peel saves the job at the next step boundary. One that
receives it in peel, in the result phase or while idle ignores it. Each job
is therefore answered by exactly one of SAVE or FRAME and CARRY. The top
recognizes which from the first answer beat.

Top
---

Ingress
~~~~~~~

A syndrome word (``syn_data``) holds the patch in bits 60:56, the round in
bits 55:48 and the 48 check bits in bits 47:0. Bits 63:61 are reserved. The
ingress accepts a word in each cycle in which ``syn_valid`` and ``syn_ready``
are high. ``syn_ready`` is low while the core is in reset and until the core
holds a valid copy of the configuration.

An accepted word is written to the ring when its patch is enabled, its round
equals the patch's expected round (0 after the patch is enabled, then counting
modulo 256), and the ring row it would overwrite is no longer needed. A word
of a disabled patch is dropped without an error. A word with a wrong round, or
one that would overwrite a needed row, is dropped, sets the patch's bit in
PATCH_ERROR and counts in ROUNDS_DROPPED. It sets the bit whatever the bit
holds, so such a word checked in the core cycle in which a clear of the bit
lands keeps the bit set. A patch with its error bit set drops every later word
until the bit is cleared, and those words count in ROUNDS_DROPPED too. A word
dropped only because the bit is set does not set it, so it cannot undo a clear
that lands in the cycle in which it is checked. A patch's expected round does
not advance on a dropped word.

Every D-th round written completes a window. Both entries of the patch (X and
Z) then gain one window of backlog, and the window's completion stamp is the
cycle count at which its last round was written.

Syndrome ring
~~~~~~~~~~~~~

Two ``fakeram_256x64`` hold 16 rounds of every patch. Patches 0 to 15 use the
first and 16 to 31 the second. The row is {patch[3:0], n[3:0]} for the
patch's n-th accepted round, and the word is {3'b0, patch, round, checks}.
A row is needed while a window that has not been loaded for both types still
reads it, including the last round before that window. The ingress writes two
cycles after it accepts a word, and the window loader reads in any cycle in
which the ingress does not write the same macro.

Dispatcher
~~~~~~~~~~

The dispatcher keeps 64 entries, one for each patch and type (entry
2 patch + type). An entry holds its state (idle, ready, staged, running,
preempting, saving, answered, saved, reloading), the deadline of its oldest
pending window, its backlog of complete windows not yet decoded (0 to 4,
because the ring can hold three unloaded windows behind the one being
decoded), the tile that runs it, and whether a carry is stored for it.

A window's deadline is its completion stamp plus the patch's DEADLINE_BUDGET,
modulo 2^20. The effective deadline of an entry is its deadline minus
BACKLOG_CREDIT times (backlog - 1). Deadlines are compared by their distance
from the current stamp, as signed 20-bit numbers, so the smaller distance is
more urgent, and a tie goes to the lower entry. The effective deadline is
taken modulo 2^20 like the deadline, so a credit that carries an entry's
distance below -2^19 wraps it to a large positive distance, and the entry is
then less urgent than with no credit. More backlog never lowers urgency while
the distance without credit is at least 3 BACKLOG_CREDIT - 2^19, which holds
for every entry not past its deadline as long as three credits stay below
2^19.

An entry is eligible when its patch is enabled, its backlog is at least 1, it
is neither staged, running, being saved nor being reloaded, its last carry has
been written to the context store, and, for a saved entry, every state row has
been written. A staged job is checked again when it is dispatched. A pipelined
tournament picks the most urgent eligible entry, first within each group of
eight entries and then among the eight group winners. At most one job is
dispatched every four cycles.

When a tile is idle, the winner is sent to the lowest idle tile, as a JOB for a
fresh window or a RELOAD for a saved one.

When no tile is idle, the dispatcher may preempt a running job for the winner.
The winner compared is the job held in the loader's staging buffer, because
that job takes the freed tile. A PREEMPT is sent when the winner's distance to
its effective deadline is below PREEMPT_THRESHOLD and a running job has a later
effective deadline. It goes to the running job with the latest effective
deadline, provided that its patch is enabled and its patch's context slot is
free. Where that job's slot is taken, a running job with a later deadline and a
free slot may be chosen instead. The decision is made once a tournament round
(eight cycles) and holds only for the staged job. When that job leaves the
buffer before the PREEMPT is sent, because a tile has freed or its patch was
disabled, the decision is dropped and the job claimed behind it waits for a
round of its own.

The round samples the running jobs one tile a cycle, tile k ten cycles less k
before its decision. A round makes no decision when, since a tile's sample,
the tile has gained a job that may be preempted (by a dispatch, the end of a
RELOAD or a released slot), the backlog of such a job's entry has grown, or
BACKLOG_CREDIT has changed, because the samples may then miss the job with the
latest effective deadline or name one that has left its tile. The next round
decides on new samples. Such a change counts from the cycle in which it is
seen, including the cycle of the decision. Seen after the decision and before
the PREEMPT has been sent, it drops the decision in that same cycle, so a
PREEMPT never leaves on a distance that has changed since its sample.

At most one PREEMPT is outstanding at a time. It stays outstanding until the
preempted job's tile is idle, whether the job answered with SAVE or with FRAME
and CARRY. The slot is reserved when the PREEMPT is sent, and it is released
when the job answers with FRAME instead of SAVE or when a RELOAD has read the
last state row. A patch therefore never has more than one saved or saving job,
whichever type it is.

When a CARRY arrives, its entry's backlog falls by one, the carry is written
to the context store and the entry becomes idle or ready. A job whose CARRY
arrives after its deadline counts in DEADLINE_MISSES.

Window loader
~~~~~~~~~~~~~

For a fresh window the loader reads the D+1 ring rows from the last round of
the previous window (a zero syndrome for window 0) to the window's last round,
and the patch's carry row when a carry is stored. It forms the 24 D defects of
the job's type and holds the three JOB beats in a staging buffer, so that they
leave as soon as a tile is idle. For a saved window it reads the slot's state
rows and sends RELOAD with S state beats, the low 64 bits of a row first.

Context store
~~~~~~~~~~~~~

Four ``fakeram_256x128`` hold one 32-row slot for each patch. The macro is
patch[4:3] and the row {patch[2:0], slot row}. Rows 0 to 29 hold saved state,
two beats a row with the first beat in bits 63:0. Row 30 holds the carry of
type X and row 31 that of type Z, in bits 23:0. Each macro serves one access a
cycle, granted round robin among SAVE writes, CARRY writes, RELOAD reads and
carry reads.

Frame path
~~~~~~~~~~

``fakeregfile_64x64`` holds the Pauli frame of each patch and type in row
2 patch + type, bits 48:0. Its write mask is tied high. A FRAME beat passes
through a pipe of the same depth from every tile: tile pin register (cycle 0),
top link register (+1), spine stage (+2), and the tile's pending register in
the frame unit (+3). From +3 on, every ``frm_`` read of that row returns the
stored row xor the pending delta, so the update is visible within three cycles.
A drain writes one pending delta a cycle into its row by read-modify-write, in
tile order, and all eight are written by +11. Two pending deltas never belong
to one row, because windows of one patch and type run one at a time.

The control sequencer reads a frame with ``frm_req_valid`` and
``frm_req_row``. The request is taken when ``frm_req_ready`` is high, and the
row is returned on ``frm_rsp_data`` with ``frm_rsp_valid`` a fixed number of
cycles later, given in the interface specification. A read that meets a drain
of the same row in the same cycle returns the updated row. After a core reset
the frame unit writes zeros to all 64 rows before ``frm_req_ready`` rises.

Patch enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~

Clearing a patch's enable stops its ingress at once and stops new dispatches of
its entries. A job already running finishes, and its FRAME and CARRY are
applied. A saved context of the patch is discarded and its slot released,
including one whose SAVE completes after the disable. Once neither entry has a
job on a tile or in the loader, and no context write of the patch is still
queued, the patch is drained. Its expected round, window count, backlogs,
stored carries, completion stamps and error bit are cleared and its bit in
PATCH_IDLE rises. The frame rows keep their values, so the control sequencer
can still read them. Setting the enable again takes effect only once the bit is
high. The patch then starts at round 0, and its two frame rows are written to
zero before its first word is taken. Patches whose rows wait to be cleared are
served one at a time, and the ingress takes no word of any patch until the
last of them has started (see the interface specification, Syndrome ingress).
A clear and a set of one enable that reach the core in one copy never disable
the patch, so it neither drains nor restarts at round 0.

Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite register file runs on ``ahb_hclk`` and is reset by
``ahb_hresetn`` directly, so a transfer in the first cycle after the reset ends
is served. The configuration (patch enables, deadline budgets, backlog credit
and preempt threshold) crosses to the core by a four-phase handshake. The
fabric side copies its registers into a hold register, raises a request, and
keeps the hold register still until the core's acknowledge returns. The core
side synchronizes the request in two flops, loads its copy from the hold
register, sets its configuration-valid bit and raises the acknowledge. The
fabric side starts a copy after any write to PATCH_ENABLE, BACKLOG_CREDIT,
PREEMPT_THRESHOLD or a DEADLINE_BUDGET register, even one that leaves the value
as it was, after a write of 1 to a PATCH_ERROR bit, after a fabric reset, and
when the core reports that its copy is not valid. A write in the cycle in which
a copy starts is carried by the next copy. No copy starts while ``ahb_hresetn``
is low. A copy cut short by a fabric reset drops its request at the first reset
edge, and the hold register loads again two ahb_hclk cycles later at the
earliest, after the core's synchronized request has fallen.

The request rises one ahb_hclk cycle after the data phase of the write, and
the core copy lands 2 to 3 core_clk cycles later. The handshake is idle again
at most 6 ahb_hclk plus 3 core_clk cycles after the copy lands, so at most 7
ahb_hclk plus 6 core_clk cycles after the data phase. It returns to idle on an
ahb_hclk edge, and at the nominal periods that is the ninth edge after the
data phase in every phase of the two clocks. A read of CONFIG_STATUS whose
address phase is the tenth cycle after the data phase then finds bit 0 clear,
unless a later write has started another copy. After a core reset, a pending
copy lands 2 to 9 core_clk cycles after the request.

Status and counters cross the other way by the same handshake, started by the
core whenever the fabric side has acknowledged the previous snapshot. The core
loads its hold register only at the edge at which it raises the request, and
never while it is in reset. The fabric's acknowledge takes no reset, because a
fabric reset that cut it short while the request is still seen would
acknowledge that request twice, and the core would then reload the hold
register while the fabric loads from it. A snapshot takes at most 6 ahb_hclk
plus 7 core_clk cycles, so a read returns values at most 9 ahb_hclk plus 7
core_clk cycles old. A PATCH_ERROR bit cleared by software reads as clear from
the second snapshot after the clear has reached the core.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - domain
   * - core_clk
     - port ``core_clk``
     - 1.176 ns
     - ingress, scheduler, memories, tiles
   * - ahb_clk
     - port ``ahb_hclk``
     - 2.0 ns
     - register file, asynchronous to core_clk
   * - shift_ph0 to shift_ph3
     - divider on core_clk
     - 4.704 ns, edges 1.176 ns apart
     - defined in every mode, running in shift
   * - tile clk
     - tile port ``clk``
     - core_clk, or shift_phk in shift
     - whole tile

A two-flop Johnson counter on core_clk gives the four phases. Tile pair k
(tiles k and k+4) is clocked by shift_phk in shift and by core_clk otherwise.
The top's core and fabric registers shift on shift_ph0. ``scan_clk`` carries
shift_ph0 out of the pool, so the tester strobes and drives the scan pins
against a clock it sees.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on core_clk, then reaches each tile through two registered
copies. It must stay low for at least 8 core_clk cycles. A core reset alone
clears the ingress, ring pointers, dispatcher, loader, context bookkeeping,
tiles and frames, and keeps the fabric registers. ``syn_ready`` stays low until
the configuration has been copied into the core again, all 64 frame rows have
been cleared (64 cycles) and every enabled patch has had its own two rows
cleared, and ``frm_req_ready`` until the 64 frame rows have been cleared.

``ahb_hresetn`` resets the fabric registers directly and must stay low for at
least 2 ahb_hclk cycles. A fabric reset alone restores the default
configuration, and the core takes it through the crossing. A core reset
restarts the status snapshot, whose first reload is the one that raises the
request. A fabric reset alone leaves the handshake running, so the first
snapshot after it can hold values taken before the reset.

Core and fabric registers take their reset synchronously, so every one of them
can become a scan flop. Only the reset synchronizers, the clock-mux flops and
the crossing synchronizers have asynchronous clears. In test mode the core
reset bypasses its synchronizer and comes from ``core_rst_n`` through one
register, so the tester controls it through the scan chain, and the core
registers take it one core_clk edge after that register. The register
keeps the path from the pin out of the reset tree, which spans the whole top
and takes most of a cycle.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - func
     - test_mode 0, scan_en 0
     - core_clk and ahb_clk, with shift_ph0 to shift_ph3 idle
   * - shift
     - test_mode 1, controller at shift, scan_en free
     - shift_ph0 to shift_ph3, core_clk, ahb_clk
   * - capture
     - test_mode 1, controller at capture, scan_en 0
     - core_clk and ahb_clk, with shift_ph0 to shift_ph3 idle

Test control
~~~~~~~~~~~~

The on-chip clock controller runs on core_clk. ``scan_en`` is registered on
shift_ph0 and the controller samples that register. When it falls, the
controller stops every phase at its falling edge, lowers every pair's scan
enable, and switches all clock muxes to core_clk on one core_clk edge. It then
passes exactly two core_clk pulses (launch and capture) to the core registers
and tiles, stops them, and passes exactly one shift_ph0 pulse to the fabric
registers, which shift and capture on shift_ph0 throughout test mode. When
``scan_en`` rises again it runs the same steps in reverse. Each pair's scan
enable, which also drives its clock gates' test enables, is held for at least
four core cycles around any phase edge.

The divider runs while ``test_mode`` is high or while any mux selects a phase,
and then on until it is back in its reset state (shift_ph0 and shift_ph1
low), so every entry into test mode starts from the same phase. The mux flops
are cleared to core_clk asynchronously by the raw core reset, so power-up and
test exit always return to core_clk. Pair enables, mux selects,
``scan_clk`` and every ``scan_out`` are gated with ``test_mode``.

Test protocol
~~~~~~~~~~~~~

The clock controller in ``ufd_test_control`` runs on core_clk and counts the
shift phases with the two-flop Johnson divider. Every step of a mode change
happens at a fixed core_clk edge relative to the rising edge of ``scan_clk``
at which the change of ``scan_en`` is registered, so the tester can count
every clock pulse from ``scan_clk`` alone. Cycle numbers below are core_clk
cycles after that edge.

.. list-table:: Clock outputs of the controller
   :header-rows: 1

   * - output
     - func
     - shift
     - capture
   * - ``top_clk``
     - core_clk
     - shift_ph0
     - two core_clk pulses
   * - ``pair_clk[k]``
     - core_clk
     - shift_phk
     - the same two core_clk pulses
   * - ``fabric_clk``
     - ahb_hclk
     - shift_ph0
     - one shift_ph0 pulse after the core pulses
   * - ``scan_clk``
     - low
     - shift_ph0, free running
     - shift_ph0, free running

In shift, each rising edge of ``scan_clk`` at cycle S gives one edge to the
top, the fabric registers and pair 0 at S, and to pair k at S + k.

Shift to capture
^^^^^^^^^^^^^^^^

Cycle 0 is the rising edge of ``scan_clk`` at which ``scan_en`` is first
registered low. The shift cycle that starts there still completes, so every
chain takes the same number of shift edges.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0 to 3
     - last shift edges of the top, the fabric registers and pair 0 (0), and
       of pairs 1, 2 and 3 (1, 2, 3)
   * - 2
     - the controller leaves shift, and the phase gates close at cycles 3 to
       6, each while its phase is low
   * - 10
     - ``top_scan_en`` and every ``pair_scan_en`` fall
   * - 11
     - every clock mux is told to select core_clk and has switched by cycle
       19, with its core_clk gate still closed
   * - 20, 21
     - launch and capture edges on ``top_clk`` and every ``pair_clk``
   * - 24
     - one shift_ph0 pulse on ``fabric_clk``
   * - 28
     - the controller waits for ``scan_en`` to rise

Capture to shift
^^^^^^^^^^^^^^^^

Cycle F is the first rising edge of ``scan_clk`` at or after cycle 28 at which
``scan_en`` is registered high. ``scan_en`` may rise as early as the rising
edge of ``scan_clk`` that follows cycle 0, and the controller then starts at
F = 28.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - F + 2
     - every clock mux is told to select its phase and has switched by F + 9,
       with its phase gate still closed
   * - F + 6
     - ``top_scan_en`` and every ``pair_scan_en`` rise
   * - F + 10
     - the controller enters shift, and the phase gates open at F + 11 to
       F + 14
   * - F + 12 to F + 15
     - first shift edges of the top, the fabric registers and pair 0, then of
       pairs 1, 2 and 3

A capture with ``scan_en`` low for a single ``scan_clk`` edge therefore takes
ten ``scan_clk`` periods from cycle 0 to the first shift edge at cycle 40.
The scan enables change at least six core_clk cycles away from any rising
edge of the clock that they serve, and at least five away from any falling
edge. The design asserts at least four. The shift and capture constraints
give these paths four core_clk cycles for setup and check their hold
against an edge two cycles ahead of the change. The design also asserts
that every scan enable is low while a capture or functional clock runs.

Entry, exit and reset
^^^^^^^^^^^^^^^^^^^^^

When ``test_mode`` rises, ``top_clk`` and every ``pair_clk`` give at most
four more core_clk pulses and stop, ``fabric_clk`` moves to the stopped
shift_ph0 branch, and the divider starts from its reset state. The first
rising edge of ``scan_clk`` comes on the third rising edge of core_clk after
``test_mode`` rises, since ``test_mode`` reaches the divider through a
two-flop synchronizer, and ``scan_en`` is registered on that edge and on
every later one. The design waits in capture until ``scan_en`` is registered
high, and that edge is cycle F of the capture-to-shift steps above. The
entry count is the same on every entry:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` at the tester
     - F
     - first shift edge of the top
   * - high with ``test_mode``
     - first ``scan_clk`` edge after ``test_mode`` rises
     - fourth ``scan_clk`` edge (F + 12)
   * - raised after ``scan_clk`` edge n
     - edge n + 1
     - edge n + 4

When ``test_mode`` falls, the scan enables and mux selects fall with it, the
divider keeps running until every mux has left its phase and it is back in
its reset state, and every clock runs from core_clk or ahb_hclk again within
nine core_clk cycles. ``test_mode`` must stay low for at least nine core_clk
cycles before it rises again. A shorter gap can find shift_ph0 high, and
``scan_clk`` then rises together with ``test_mode`` on an edge that
registers no ``scan_en``.

``core_rst_n`` clears the divider, the controller and the clock muxes to
core_clk asynchronously, in test mode too. It must stay high from the entry
into test mode to the exit from it, so ATPG takes it as a constant 1.

.. list-table:: Controller state in each mode, for case analysis
   :header-rows: 1

   * - mode
     - sequencer
     - mux branch
     - phase gates
   * - func
     - ``CONTROL_FUNC``
     - core_clk (``func_on`` 1)
     - closed
   * - shift
     - ``CONTROL_SHIFT``
     - phase (``test_on`` 1)
     - open (``phase_run``, ``fabric_run`` 1)
   * - capture
     - ``CONTROL_HOLD`` or ``CONTROL_STOP``
     - core_clk for the top and pairs, phase for the fabric
     - closed

The four phases leave the divider through ``u_phase_0`` to ``u_phase_3``
(BUFx2 for shift_ph0 and shift_ph1, INVx2 for shift_ph2 and shift_ph3), where
their generated clocks are defined, and ``scan_clk`` leaves through the AND2
cell ``u_scan_clock``. The controller's own flip-flops are clock logic and
are not scanned.

Scan
~~~~

Every flop without an asynchronous set or clear is a scan flop. Synthesis maps
the registers to ``DFFHQNx1``, and a flow stage after the floorplan replaces
each with the ``SDFH`` cell of the same drive and threshold voltage, so that
placement sees the larger cell. The reset synchronizers, the clock-mux flops,
the test-mode synchronizer and the controller's own flops have asynchronous
clears and no scan twin, so they stay out of the chains (51 flops at the top,
none in the tile). Each scan flop's ``SE`` is on the level's scan enable, the
net that the RTL already ties to every clock gate's test enable (``scan_en``
in the tile, ``top_scan_en`` at the top).

One chain length L serves the whole pool. Each level splits its flops into
chains within one flop of each other, and the chain counts are chosen
so that the longest chain of the pool holds at most 350 flops and the
shortest is within 5% of it. ``TILE_CHAINS`` and ``TOP_CHAINS`` in
``ufd_pkg`` set the port widths, and the flow takes the counts from the
ports and stops if the lengths break that rule. When the netlist changes (at
another D, say), the two values are chosen again by the same rule.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - flops a chain
   * - ``ufd_tile``
     - 2,620
     - 8 (``TILE_CHAINS``)
     - 327 or 328
   * - ``ufd_pool`` without tiles
     - 16,105
     - 50 (``TOP_CHAINS``)
     - 322 or 323

Chains are stitched after global placement. Each clock's flops are ordered
along a Hilbert curve over the core and the sequence is cut into the chain
count, so that each chain fills a compact region with short links. The chains
are matched to their port pairs in the same order, and each runs in the
direction that keeps its two port links shorter. At the top the 1,768 flops on
``fabric_clk`` come first and the 14,337 on ``top_clk`` follow. Both shift on
shift_ph0, and one chain changes from the fabric clock to the core clock once,
because 1,768 flops fit neither five nor six chains of length L. A
synchronizer's first stage is followed by its own second stage, so that its
output reaches no other register and never ends a chain.

``SDFH`` has only an inverted output, so every stage inverts. A register takes
the complement of the register ahead of it in the chain, the first takes the
complement of ``scan_in``, and ``scan_out`` shows the complement of the last.
The top's chains leave through an AND gate with ``test_mode``, as the
tiles' chains do in the RTL, and the gate does not invert.

Floorplan
---------

The pool is two columns of four hardened tiles with a spine between them.
Every tile faces the spine with all of its pins, so each link runs straight
across its channel from the tile's pin edge to its register stage in the
spine. The top's logic, the context memories and the tile ports fill the
spine. Ingress and the frame path sit in a pocket at the south-west corner,
next to their pins on the west edge. Both outlines were derived from the
synthesized areas at RTL freeze and are fixed figures in the floorplan
scripts since, so that a later cell change moves utilization and not the
die. The locked limits hold them as goals on the die area.

Tile outline
~~~~~~~~~~~~

The tile is a portrait rectangle of aspect 2:1 at 54% utilization (cells and
taps over the core). With a cell area A and a core margin of 1.08 um on every
side, the die width W solves (W - 2.16)(2 W - 2.16) = A / 0.54 and is rounded
up to a multiple of 0.432 um, so that the placement sites and the M4 and M5
tracks stay on grid when the top mirrors the tile. The flops count at the
size of the scan flops that replace them before placement. The areas at
freeze and the outline that they give are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area with scan flops, at freeze
     - 3,191 um2
   * - taps
     - 36 um2
   * - die
     - 56.592 x 113.184 um (6,405 um2)
   * - utilization at floorplan
     - 53.4%

All pins are on the east edge on M4, twelve tracks apart. The down link
(``dn_``) takes the upper 40% of the edge, the up link (``up_``) the lower
40%, and clock, reset, ``scan_en``, ``test_mode`` and the scan chains the
middle 20%. The clock pin therefore enters at mid-height, where the clock tree
can start from the centre of the tile. The growth array is left to the placer
in the middle of the tile, and timing-driven placement pulls the vertex array,
the find-and-union unit and the link registers toward the pin edge. No region
or fence is used.

The power grid has M1 and M2 rails, M5 straps every 2.16 um and M6 straps
every 4.32 um. The M6 straps are the supply pins that the top's M7 straps
join. Signals route on M2 to M6.

Top outline
~~~~~~~~~~~

The west tiles 0 to 3 stand south to north from 70 um above the south edge,
pins east. The east tiles 4 to 7 are mirrored (MY), so their pins face west,
and their column ends 70 um below the north edge. Tiles of a column are 2 um
apart (rounded up to whole rows). Each column stands 9.99 um from the spine,
the widest whole number of 0.054 um sites within the 10 um channel limit,
because the row cut beside a tile snaps outward to whole sites. Rows are cut
over the whole channel beside every tile and 2 um above and below it, so the
channels and the gaps between tiles hold no cells and serve routing only.

The die height is 70 um plus the column height plus the margin. The top's
utilization counts its standard cells, taps and memories over the core less
the tile outlines, the channels, the gaps and the keep-out. For a spine S um
wide the free area with the frozen tile outline is about 6,400 + 577 S um2.
At freeze, S was solved for 52% from the synthesized cell area (with 1% for
taps) and the memory area, and the core width was rounded up to 0.432 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area of the top with scan flops and taps, at freeze
     - 9,201 um2
   * - memories
     - 7,256 um2
   * - spine
     - 49.572 um
   * - die
     - 184.896 x 530.280 um (98,047 um2)
   * - utilization of the free area at floorplan
     - 52.2%

The two ``fakeram_256x64`` ring memories and the ``fakeregfile_64x64`` frame
memory stand in a row along the south edge of the pocket, unrotated, with
their pins west. Each has a 12 um column of logic in front of its pins, and
the ingress logic sits in the first column next to the west-edge pins. The
four ``fakeram_256x128`` context memories form a column in the middle of the
spine, centred on the die height, with their pins toward the dispatcher on
the spine's west side. The east side of the spine is left to the east tiles'
link stages.

The frame unit's registers and clock gates are held in a block just north of
the frame memory during global placement, one line of twelve registers for
each frame bit (response, combined, drain, bypass and the eight pending
deltas, from west to east), with the row, valid and control registers in the
lines next to the memory. Left free, the pending registers follow the FRAME
pipes to the spine stages beside the receive buffers at the north end of the
spine, and the request-row compare and ``frm_req_ready`` then cross the die
twice in one cycle. The FRAME pipe's last hop, from the spine stage to the
pending register, is a plain register transfer and takes the long wire
instead. The block is released before legalization, so that repair can
still move its cells.

A 60 um square at the north-east corner is kept out for the process and
voltage monitor. It has a hard placement blockage and routing obstructions on
M1 to M7. It lies above the east column, in the 70 um pocket that the column
leaves.

Ports are placed on M4 and M5. Syndrome ingress, the frame port, ``core_clk``
and ``core_rst_n`` use the west edge of the pocket. AHB-Lite and the test
pins use the south edge west of the east column, since the east tile covers
the rest of it.

The top's grid has M1 and M2 rails and M5 and M6 straps over its logic as
in the tile, M7 straps every 8.64 um over the whole die joined to the tiles' M6
pins, and M8 straps 2 um wide at a 6.4 um pitch that alternate between VDD and
VSS. The memories get M5 straps over their M4 supply pins. Signals route on M2
to M7, so M8 and M9 carry only the grid. The floorplan still draws M8 at 1.6 um
every 10 um, and a grid stage after detailed routing redraws it at the final
width. With the narrower M8 the project's IR check read 25.6 mV of VDD drop at
the frame memory, which stands under a VSS bump, against 15.3 mV with the final
M8 on the same placement (run ``2026-12-24-ufd_pool-grt``).

Bumps stand on a 50 um array centred on the die, VDD and VSS in a checkerboard.
A bump is an 18 um square pad on M9, the supply pin of the top, drawn as six 2
um fingers 1.2 um apart, because the deck allows no M9 wider than 2 um. Because
a column of the checkerboard holds both nets, M9 carries no strap through the
pads, and 2 um M9 straps run between neighbouring bump columns instead. The
floorplan asks for three pairs of them in each gap, but pdngen keeps only the
VSS strap of the first pair, so each gap holds three VDD straps and one VSS
strap. A bump whose pad would reach over the keep-out is left out. On the top's
die the array has 4 columns and 11 rows, and four of its 44 sites fall on the
keep-out, which leaves 40 bumps. Vias from M6 to M7 use a cut pitch of 0.078 um
and those from M8 to M9 0.114 um, to keep the via arrays within the deck's
spacing.

The static drop is shared between the levels, because a tile's drop adds to
the top's. At 1.25 times the workload the top may drop 2.25% and a tile
0.75%, which is 1.8% and 0.6% at the workload's own power. Sign-off feeds the
top at its bump pads and the tile where the top's M7 straps land on the M6
pins of ``u_tile_0``.

Sizes and window depth
----------------------

The window depth is chosen from the size of the synthesized tile, since the
growth array, the vertex array, the parent array and the endpoint tables all
grow with D. ORFS synthesis at full size, ASAP7 with LVT, RVT and SLVT cells
at the slow corner and no scan, gave the counts below. The D = 5 figures are
those of runs ``2026-12-22-ufd_tile-place`` and ``2026-12-22-ufd_pool-place``,
and the tile was synthesized again alone at D = 4.

.. list-table::
   :header-rows: 1

   * - level
     - D
     - cells after synthesis
     - flops
     - cell area
     - planned
   * - ``ufd_tile``
     - 4
     - 25,526
     - 2,620
     - 3,165 um2
     - about 25,000 instances, 3,800 flops
   * - ``ufd_tile``
     - 5
     - 34,684
     - 3,010
     - 3,973 um2
     - about 25,000 instances, 3,800 flops
   * - ``ufd_pool`` without tiles and memories
     - 4
     - 47,941 (44,837 without buffers and ties)
     - 16,156
     - 7,774 um2 less buffers, before scan
     - about 18,000 instances, 6,700 flops
   * - ``ufd_pool`` without tiles and memories
     - 5
     - 48,367 (45,327 without buffers and ties)
     - 16,330
     - 8,696 um2
     - about 18,000 instances, 6,700 flops

D is 4. The tile is then 2% above the planned 25,000 instances, against 39%
at D = 5, and D = 6 would be larger still. The shorter window also shortens
the job. The reference model gives 36.8 cycles from JOB to CARRY on average at
D = 4 and 42.2 at D = 5, at p = 1%.

The top was synthesized again at D = 4 with its timing fixes (run
``2026-12-23-ufd_pool-place-2``). Its flops
are mostly the tile link and spine stages (2,170), the eight up-link receive
buffers (4,256), the dispatcher's window stamps and entries and the three
copies of the configuration in the register file (2,711). The tile holds
fewer flops than planned, but more logic, because the peel and endpoint logic
is built for both check types.

The tile and top outlines in the floorplan section are those of the RTL
freeze at D = 4, derived from the synthesized areas with scan flops in place
of the plain ones (runs ``2026-12-24-ufd_tile-signoff-2`` and
``2026-12-25-ufd_pool-route``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at D = 4 with the counts below, in the outlines of the
Floorplan section. A later RTL change needs a reason from a report, a review
finding or a failing test. The top's flops include 49 with an asynchronous
clear in the rebuilt top (51 at the first freeze), which stay off the scan
chains.

The changes that followed the first freeze are listed below. None of them
touches the tile.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A more urgent winner replaces the taken job before its claim, and
       running jobs are compared by their effective deadline.
     - The dispatch-order case failed on a job taken before the claim.
   * - The divider runs on the open test branch alone.
     - The crossings check of the whole sign-off found the fabric clock mux's
       first sampling stage feeding the divider's enable.
   * - The staged job's distance is taken in every cycle and counted from the
       target strobe, like the running jobs' distances, and no preemption is
       decided in the cycle after a claim. This adds one register to the top.
     - The tie and claim cases failed. The staged distance was counted from a
       reference one tournament round later, so 17 Z preempted 17 X with an
       equal deadline, and a decision in the cycle after a claim used the
       previous staged job's distance, so 29 X preempted 22 X although it was
       not urgent.
   * - An assertion in the clock controller checks that the fabric's test gate
       is closed in the core cycle of each core capture pulse and in the one
       after it. The logic is unchanged.
     - The capture constraints take no hold check from the core registers
       into the fabric registers on that ordering, which sign-off found
       missing hold by 355 ps at SS in capture on the previous layout.
   * - After a test-mode exit the divider runs on to its reset state. Its
       enable gains a term from its own two flops, and no flop is added.
     - The capture check found that an exit which left the divider stopped
       with shift_ph0 high gave a ``scan_clk`` edge together with the next
       rise of ``test_mode`` that registered no ``scan_en``, so the entry
       count depended on the phase of the last exit.
   * - A PREEMPT decision ends when its staged job leaves the loader, by
       dispatch or drop, so a job claimed behind it is judged in its own
       round. This adds two terms to the decision's clear, takes one from
       the tile event and adds no register.
     - The stale case failed. 24 X freed tile 0 in the cycle in which the
       urgent 17 Z was decided to preempt, 17 Z took tile 0, and the PREEMPT
       still left three cycles later with 21 X staged, which was not urgent
       (PREEMPTIONS read 5, expected 4).
   * - ``frm_req_ready`` is its register gated by the ``core_rst_n`` pin, as
       ``syn_ready`` is. This adds one gate and a path from the reset pin to
       the port.
     - The port monitor's reset check, extended to the first edge that sees
       the pin low, failed in ``+test=reset_core``, ``reset_both`` and
       ``test_mode``. A request held through the reset was taken at that
       edge, at which the synchronized reset clears the request pipe, and was
       never answered.
   * - A PATCH_ERROR bit is set by a word with a wrong round or one that
       would overflow the ring, whatever the bit holds, and not by a word
       dropped only because the bit is set.
     - ``+test=ahb`` failed at each of its eight clock phases, on both of the
       clearing copy's landing edges, in two ways. When every dropped word
       set the bit, a word of the expected round checked in the core cycle
       in which the copy landed set it again and the clear was lost. When no
       word set the bit while it was set, a wrong round checked in that cycle
       lost against the clear, and the word of the expected round after it
       was written.
   * - No configuration copy starts while ``ahb_hresetn`` is low. This adds
       one term to the copy start.
     - The assertion that each hold register keeps its value while the other
       side may load it failed in ``+test=reset_both``. With the core in
       reset, a fabric reset dropped the copy request and loaded the defaults
       into the hold register one fabric cycle later, while the core's
       synchronized request was still high.
   * - The status hold gate stays closed while the core is in reset. This adds
       one term to its enable.
     - The same assertion failed in ``+test=reset_core``. A core reset during
       a snapshot cleared the request, and the gate opened one edge later to
       load the counters' reset values while the fabric could still load
       from the hold register.
   * - The fabric's status acknowledge takes no reset.
     - The same assertion failed in ``+test=reset_fabric``. A fabric reset
       cut the acknowledge short while the request was still seen, the
       fabric acknowledged that request a second time, and from then on the
       core reloaded the hold register while the fabric loaded from it.
   * - A round makes no PREEMPT decision when, since the round sampled a
       tile, the tile has gained a job that may be preempted, the backlog of
       such a job's entry has grown or BACKLOG_CREDIT has changed. A change
       counts in the cycle in which it is seen as well, and one seen before
       the PREEMPT leaves drops the decision. This adds 47 flops to the top.
     - The victim case failed. 12 X, the running job with the latest
       deadline, ended after the round had sampled tile 0, 20 Z took tile 0
       and the urgent 22 X was staged before the strobe. The PREEMPT went to
       20 Z, whose deadline is earlier than that of 12 Z on tile 1, and the
       dispatcher's assertion on the victim's effective deadline fired. The
       backlog sweep of ``+test=preempt`` fired the same assertion when the
       second window of the victim's patch landed in a cycle from tile 0's
       sample to the send of the PREEMPT.

The counts below are those of the tile of the first freeze and of the top
rebuilt from synthesis after the changes above. The divider and dispatcher
changes came after run ``2026-12-25-ufd_pool-route``. The rebuild of run
``2026-12-25-ufd_pool-rebuild`` carries them through synthesis, placement and
the clock tree, but it was stopped in global route, so no routed top holds
them yet. Neither change adds a flop, so the flop count stands. The frame
port, PATCH_ERROR, hold register and stale victim changes came after that
rebuild. The stale victim change adds 47 flops, and the others add none. Run
``2026-12-26-ufd_pool-rebuild-4`` carries 18 of them, those for a gained
job, to the clock tree so far.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - cells after routing
     - flops
     - run
   * - ``ufd_tile``
     - 25,840 (sign-off's count)
     - 26,146
     - 2,620
     - ``2026-12-24-ufd_tile-signoff-2``
   * - ``ufd_pool``
     - 49,020 (sign-off's count)
     - 68,393 (sign-off's count)
     - 16,229
     - ``2026-12-25-ufd_pool-route``

Verification
------------

The Python reference model (``model/ufd_model.py``) decodes windows bit for bit
as the Algorithm section gives it, folds carries between windows, and
schedules jobs at transaction level. ``model/gen_cases.py`` writes the
testbench's stimulus and expected frames into ``tests/cases/``. Two Murphi
models check the link and context protocol and the dispatcher pipeline
(``make model``, described in Protocol model checks).

The top-level testbench (``tb/ufd_pool_tb.sv``) drives the pool's ports only
and checks every frame row against the model. Its runs are listed in the
design review table against the cases they cover.

The sustained workload is the run ``+test=workload`` on case ``sat``. All 32
patches are enabled with budgets of 100,000 cycles, BACKLOG_CREDIT 0 and
PREEMPT_THRESHOLD 0, and each sends six windows. The rounds carry
phenomenological noise at a density of 1%. In every round each data qubit
takes an X error and a Z error with probability 0.01 each, the errors
accumulate from round to round, and each check bit is misread with
probability 0.01. Round n of patches 0 to 31 is offered in patch order, one
word a cycle, so a window of every patch makes a wave of 128 words, and the
six waves are 320 idle cycles apart. ``FIGURE cycles_per_job`` is the number
of core_clk cycles from the first word taken to the first read of JOBS_DONE
that returns all 384 jobs, divided by 384.

Offered load is counted against one job per 36 core_clk cycles. At 90% the
pool receives one job per 40 cycles, which at D = 4 is one syndrome word every
20 core_clk cycles across the pool, since the D words of a window give two
jobs. The run ``+test=load90`` on case ``load90`` offers this load with the
same noise and the same order of rounds, six windows of every patch, with an
idle gap of 11 to 27 cycles, drawn uniformly, before each word. Each patch's
budget is drawn from 600 to 3,000 cycles, BACKLOG_CREDIT is 50 and
PREEMPT_THRESHOLD 300. ``FIGURE deadline_misses`` is DEADLINE_MISSES read
after all 384 jobs of the run are done.
