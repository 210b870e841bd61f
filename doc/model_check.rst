Protocol model checks
=====================

The link and context protocol and the dispatcher pipeline are checked with two
Murphi models in ``model/murphi``. ``make model`` runs ``model/murphi/run.sh``,
which generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``
and runs it on two threads with a limit of five minutes. The script then turns
off each rule listed below, one at a time, and requires the counterexample that
the rule exists to prevent. It fails when a model reports an error, runs out of
time, or when a rule turned off goes unnoticed. Its output and the error traces
are kept in ``build/murphi``.

Message model
-------------

``link.m`` holds two tiles, two patches and both check types of each patch,
which gives four dispatcher entries. Each link is an in-order queue with room
for two beats in each direction, so beats in flight are part of the state. A
tile takes every down beat. It sends an up beat only when the queue has room,
which stands for the ``up_ready`` advance notice and the receive buffer. A JOB
is a header and one data beat. SAVE and RELOAD are a header and two state
beats.

A job has one step boundary. A PREEMPT therefore either reaches the tile before
the job has grown, and the job is saved, or reaches it in peel, in the result
phase or while idle, and is ignored. The saved state and the result of a job
are both a token made of the patch, the type, the window number modulo 2 and an
epoch that changes whenever a patch is enabled again.

The top holds the window loader with its one staging buffer, dispatch to any
idle tile, the context slot of each patch with its reservation, the two carry
rows of each patch, and the enable and drain of each patch. A FRAME is checked
when it arrives against the window that the entry is decoding. The
context-store port performs queued SAVE and CARRY writes in any order, which
covers every outcome of the round-robin grant. PREEMPT may be sent to any
running job whose slot is free, whatever the other entries hold, so the model
allows more preemptions than the deadline rule does. The workload is two
windows in all and one patch disable, after which the patch may be enabled
again.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - property
     - check
   * - slot ownership
     - Every entry that is preempting, saved or reloading owns its patch's
       slot, and the slot has no other owner. A SAVE writes only into a slot
       that its job owns.
   * - reload data
     - Every RELOAD state beat carries the token of the window being reloaded,
       and no state row is read while its SAVE write is still queued.
   * - result data
     - Every FRAME carries the token of the entry's oldest window in the
       current epoch, so a preempted and reloaded job gives the result of an
       unpreempted one.
   * - order
     - No two tiles hold a job of one entry, FRAME beats follow window order,
       and the loader reads the carry that the previous window of the entry
       left.
   * - one answer per job
     - A beat that the receiver's state does not expect is an error (a second
       FRAME, a CARRY without FRAME, a SAVE without PREEMPT, a header where a
       data beat is due).
   * - deadlock
     - A state in which no rule can fire must be quiescent, with every tile
       idle, every link and the staging buffer empty, no backlog and no queued
       write.

Left out are cycle timing, the count of ``up_ready`` credits, the FRAME pipe
and the frame unit, ingress round order and ring overflow (a backlog limit of
two stands for them), resets and counters. Two step boundaries per job gave
10.5 million states and 257 s, and a liveness property in place of the
quiescence check tripled the run time, so the model has neither.

Pipeline model
--------------

``dispatcher.m`` advances one clock cycle per rule. It has four entries in two
groups of two (group g is patch g), two tiles, and the tables that the
dispatcher keeps: the phase, backlog, urgency and tile of each entry, the slot
reservation of each patch, the two tournament registers, the loader's staging
buffer, the dispatch spacing counter, the target round's sample, the PREEMPT
decision and the outstanding PREEMPT.

Within a cycle, the answers from the tiles are applied first. The staged job
then goes to the lowest idle tile. The stage-2 winner enters the staging
buffer when the buffer is empty, no RELOAD is being sent, four cycles have
passed since the previous one and the winner is still eligible. The target
round samples a tile whose job may be preempted, from the tables as registered
at the start of a cycle. At a tournament strobe, in a cycle that starts with
no idle tile, a PREEMPT of the sampled job may be decided for the staged job,
unless a tile has gained a job that may be preempted since the sample, or the
backlog of such a job's entry has grown. The decision is registered and sent,
to whatever job then holds the sampled tile, in a later cycle with no idle
tile, while that job runs and its slot is free. It ends when it is sent, at
any event of the victim's tile, at the next strobe, when its staged job leaves
the buffer, and in the cycle in which the backlog of a preemptable job's entry
is seen to grow, before it can be sent. A strobe may come in any cycle, which
covers the eight-cycle round. Stage 1 reads the tables as registered at the
start of the cycle and stage 2 reads the stage-1 registers, so a winner
reaches the staging buffer two cycles after the tables it was chosen from.

Deadlines are reduced to one urgency bit per entry, which is set when the
distance to the effective deadline is below PREEMPT_THRESHOLD. It can rise
between any two cycles and falls when the entry's CARRY arrives. A window that
completes between two cycles is seen in the next one, and it moves the
effective deadline of each job of its patch. The model notes whether the
sampled job's backlog has changed since the sample, and carries that into the
decision. A tie goes to the lower entry. The sampled job may be any running
job that is not urgent at the strobe. A tile answers in any cycle it chooses,
with FRAME and then CARRY, or after a PREEMPT with a SAVE header and then its
last beat. A RELOAD ends in any later cycle.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - property
     - check
   * - stale winner
     - A winner enters the staging buffer only while eligible, so it is never
       staged twice and never while it runs.
   * - answer before PREEMPT
     - A PREEMPT is never sent to a job whose FRAME or SAVE has arrived,
       including in the same cycle.
   * - preempt winner
     - A PREEMPT is sent only for a job that still waits, and a waiting job
       causes one PREEMPT until the victim's tile is idle.
   * - preempt victim
     - A PREEMPT goes to the job that the round sampled on its tile, never
       to a job that has taken the tile since, nor to one whose backlog has
       changed since the sample.
   * - ownership
     - Slot reservation and entry phases agree, and every busy tile and its
       entry point at each other.
   * - deadlock
     - From every state, a state with no backlog, no staged job and every tile
       idle can be reached (a rumur liveness property).

Left out are patch enable, the carry rows and the context-store port, which the
message model holds, and the beats of the links. A tile that frees is given the
staged job in the same cycle, and the cycles in which the loader's beats hold
the down link are left out, so a decision is sent in the first cycle that
allows it. No decision is made in a cycle that sends one. The RTL could make
one there before a decision ended with its staged job, because the
outstanding PREEMPT is registered, and a second PREEMPT for one winner could
follow at strobes in two consecutive cycles. Since that change a decision
made at a strobe is sent in the next cycle or never, so the RTL no longer
reaches the case (Design review, case D4).

The RTL samples one tile a cycle, tile k ten cycles less k before the strobe.
The model samples the target tile alone, in a cycle in which every tile is
busy, a job is staged and the target's job is not urgent, and its strobe comes
within two cycles. A gain on any tile after that sample stands for a gain
after that tile's own sample, as does a backlog change of a preemptable job. A
change of BACKLOG_CREDIT is left out, since the RTL takes it as a backlog
change on every tile. The model ends a round at a gain in the cycle before the
RTL sees it, where the RTL decides at that strobe and drops the decision in
the next cycle. After a strobe the model does not drop a decision at a gain,
which the RTL does, so the model may send a PREEMPT that the RTL holds back,
never the reverse. Left out are rounds sampled while a tile is idle or no job
is staged, and rounds longer than two cycles, which is the shortest round in
which the stale victim arises. With a sample in any cycle and a strobe at any
later one the model had 2.5 million states and took 286 s, and with rounds of
up to three cycles ``dispatcher_saved_ignored`` took 285 s.

Patch 0 can hold two windows of backlog and patch 1 one, against four in the
specification. With two for both patches the model had 4.3 million states
and took 275 s, most of it in the liveness proof, before the decision became
a register.

Results
-------

.. list-table:: Runs of ``make model`` (two threads, one for the runs with a rule turned off)
   :header-rows: 1

   * - run
     - rule turned off
     - states
     - time
     - result
   * - link
     -
     - 3,724,134
     - 83 s
     - no error
   * - link_slot_not_checked
     - slot free before PREEMPT
     - 4,650
     - 0 s
     - slot owner invariant fails
   * - link_staged_job_kept
     - re-check at dispatch
     - 59
     - 0 s
     - deadlock
   * - link_preempt_inside_job
     - PREEMPT after the last beat
     - 373
     - 0 s
     - header taken as a JOB data beat
   * - link_carry_read_early
     - carry written before ready
     - 6,165
     - 0 s
     - carry row read before its write
   * - link_state_read_early
     - state written before saved
     - 26,834
     - 1 s
     - state row read before its write
   * - link_preempt_disabled
     - no PREEMPT while disabled
     - 4,884
     - 0 s
     - running job of a disabled patch saved
   * - link_stale_context
     - drain releases the slot
     - 46,667
     - 1 s
     - deadlock
   * - link_drain_early
     - drain waits for writes
     - 260,350
     - 10 s
     - two SAVE writes queued for one row
   * - dispatcher
     -
     - 1,395,171
     - 175 s
     - no error
   * - dispatcher_no_recheck
     - re-check at dispatch, with spacing 2
     - 513
     - 0 s
     - stale winner staged twice
   * - dispatcher_result_late
     - result before PREEMPT
     - 39,097
     - 3 s
     - PREEMPT to an answered job
   * - dispatcher_saved_ignored
     - saved entry eligible
     - 818,910
     - 251 s
     - liveness fails
   * - dispatcher_stale_preempt
     - PREEMPT for the staged job
     - 131,852
     - 10 s
     - PREEMPT for a winner already running
   * - dispatcher_second_preempt
     - one PREEMPT outstanding
     - 68,919
     - 5 s
     - second PREEMPT for one winner
   * - dispatcher_outstanding_to_frame
     - outstanding until the tile is idle
     - 74,233
     - 5 s
     - second PREEMPT for one winner
   * - dispatcher_stale_decision
     - decision ends with its staged job
     - 52,484
     - 4 s
     - PREEMPT for a winner already running
   * - dispatcher_stale_victim
     - stale round decides nothing
     - 112,953
     - 8 s
     - PREEMPT to a job that replaced the sampled one
   * - dispatcher_backlog_ignored
     - backlog change makes the sample stale
     - 69,017
     - 5 s
     - PREEMPT to a job whose effective deadline moved
   * - dispatcher_backlog_flags_only
     - change counts in the cycle in which it is seen
     - 52,429
     - 4 s
     - PREEMPT to a job whose effective deadline moved

With the re-check at dispatch turned off and the specified spacing of four
cycles, the pipeline model still passes with the same 1,395,171 states, and
with a spacing of three it passes too (980,678 states). A two-stage tournament
cannot hand the same winner to the staging buffer twice when dispatches are at
least three cycles apart. The re-check is still needed
for a patch disabled while its job is staged, which is the message model's
``link_staged_job_kept`` case.

Rules decided in the models
---------------------------

The specification leaves the following rules open, or states them in a form
that the models showed to be unsafe. Each model holds the rule in the constant
named, and ``run.sh`` turns it off to replay the counterexample.

.. list-table::
   :header-rows: 1

   * - constant
     - counterexample with the rule off
     - rule
   * - ``PREEMPT_AFTER_LAST_BEAT``
     - The specification allows PREEMPT after the job's first beat. A PREEMPT
       sent between the JOB header and its data beat reaches the tile while it
       counts data beats, and is taken as one.
     - The top sends PREEMPT only after the last beat of the JOB or RELOAD.
   * - ``CARRY_WRITTEN_BEFORE_READY``
     - An entry with two windows of backlog becomes ready when its CARRY
       arrives. The loader stages the next window and reads the carry row while
       the CARRY write still waits for the context-store port, so the next
       window folds in the carry of the window before.
     - An entry is eligible only once its carry row is written.
   * - ``STATE_WRITTEN_BEFORE_SAVED``
     - A saved entry is selected as soon as the last SAVE beat arrives, and
       the RELOAD reads a state row whose write is still queued.
     - A saved entry is eligible only once every state row of its SAVE is
       written.
   * - ``NO_PREEMPT_WHILE_DISABLED``
     - A job of a disabled patch is preempted and saved, and the saved context
       is then discarded, although a running job of a disabled patch must
       finish.
     - No PREEMPT is sent to a job of a disabled patch.
   * - ``DRAIN_RELEASES_SLOT``
     - A PREEMPT is in flight when the patch is disabled. Its SAVE completes
       after the disable, so the discard at disable misses it. The patch
       drains and is enabled again with the entry still saved and the slot
       reserved, and with no further window the entry never leaves that state.
     - Draining discards a saved context of the patch and releases its slot.
   * - ``DRAIN_WAITS_FOR_WRITES``
     - The SAVE discarded at drain still has writes queued when the patch is
       enabled again and its next job is saved into the same rows. Two writes
       to one row from two tiles wait at the round-robin port with no order
       between them.
     - A patch drains only once no state or carry write of it is queued.
   * - ``OUTSTANDING_UNTIL_TILE_IDLE``
     - A PREEMPT crosses the victim's FRAME. If the FRAME ends the outstanding
       PREEMPT, the dispatcher preempts a second job in the same cycle for the
       same staged job, although the first victim's tile frees with its CARRY.
     - A PREEMPT stays outstanding until the victim's tile is idle, after
       CARRY or the last SAVE beat.
   * - ``DECISION_ENDS_WITH_STAGED_JOB``
     - A PREEMPT is decided for the staged job, and in the next cycle the
       other tile frees and the staged job takes it. The decision is still
       held in the cycle after, with every tile busy again, and the PREEMPT
       leaves for a job that already runs.
     - A decision ends when its staged job leaves the staging buffer.
   * - ``STALE_ROUND_DECIDES_NOTHING``
     - The round samples a tile while its job runs. The job answers, the
       staged job takes the tile and an urgent job is staged behind it.
       At the strobe the decision names the sampled tile, and the PREEMPT
       leaves for the job that has just taken it.
     - A round makes no decision when a tile has gained a job that may be
       preempted since the round sampled it.
   * - ``BACKLOG_CHANGE_STALE``
     - A window of the sampled job's patch completes after the round's
       sample. The strobe decides on the sampled backlog, and the PREEMPT
       leaves for a job whose effective deadline has moved by a credit.
     - A round makes no decision when the backlog of a preemptable job's
       entry has grown since the round sampled it.
   * - ``STALE_EVENT_AT_ONCE``
     - The stale flags are registered, so a backlog change seen in the cycle
       of the strobe, or after it and before the send, reaches neither the
       decision nor the PREEMPT.
     - A change also counts in the cycle in which it is seen. It keeps that
       cycle's strobe from deciding and drops a decision not yet sent.

The models also need entry phases that the specification's list (idle, ready,
running, preempting, saved, reloading) does not name: staged (held in the
loader's staging buffer), answered (FRAME arrived, CARRY not yet) and saving
(SAVE header arrived, last beat not yet). The dispatcher's answered phase is
what keeps a PREEMPT from going to a job between its FRAME and its CARRY. The
specification also leaves open which job is preempted when the running job with
the latest deadline has a reserved slot. The models let the victim be any
running job with a later deadline and a free slot, and hold with that.

Bench cases
-----------

Each counterexample is a case for the top-level testbench, which checks the
frame rows against the reference model in every one.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - PREEMPT after a JOB header
     - An urgent window completes in the cycle after a JOB header leaves for
       the last busy tile, with a later-deadline job on the other tile.
     - No PREEMPT on the down link before the JOB's third beat.
   * - carry of a back-to-back window
     - An entry with two windows of backlog finishes while SAVE writes of
       another patch in the same context macro occupy the port.
     - The next window of the entry decodes with the carry of the one before.
   * - reload right after a save
     - A job is saved while the context macro is busy, and its entry is the
       most urgent when the last SAVE beat arrives.
     - The reloaded job gives the frame of the unpreempted run.
   * - disable with a job running
     - A patch is disabled while its job runs and an urgent job waits for a
       tile.
     - The running job ends with FRAME and CARRY, and PREEMPTIONS does not
       count it.
   * - disable with a PREEMPT in flight
     - A patch is disabled in the cycle after a PREEMPT is sent to its job,
       and enabled again once PATCH_IDLE rises.
     - PATCH_IDLE rises, the next window decodes from fresh state, and a later
       job of the patch can be preempted and reloaded.
   * - re-enable while the discarded SAVE is written
     - As above, with the next job of the patch preempted as soon as it runs.
     - The reloaded job gives the frame of the unpreempted run.
   * - staged job of a disabled patch
     - A patch is disabled while its job is in the staging buffer.
     - The staged job is dropped and the patch drains.
   * - FRAME in the cycle of a PREEMPT decision
     - A running job's FRAME arrives in the cycle in which an urgent staged
       job would preempt it.
     - No PREEMPT to that job, and the staged job takes its tile after CARRY.
   * - stale winner after the last idle tile
     - An urgent entry takes the last idle tile while a later-deadline job
       runs on the other.
     - No PREEMPT in the cycles after the dispatch.
   * - PREEMPT crossing FRAME
     - A PREEMPT is sent to one of two later-deadline jobs, and that job's
       FRAME arrives in the next cycle.
     - No second PREEMPT until the first victim's tile is idle.
   * - tile freed in the cycle of a PREEMPT decision
     - A tile frees in the cycle in which the urgent staged job is decided to
       preempt, and a job that is not urgent is claimed behind it (case
       ``stale``).
     - The staged job takes the freed tile, and no job is preempted.
   * - tile taken after the round's sample
     - The running job with the latest deadline ends after the round has
       sampled its tile, the staged job takes the tile, and an urgent job is
       staged before the strobe (case ``victim``).
     - The PREEMPT goes to the running job with the latest effective
       deadline (RTL assertion in the dispatcher), and each urgent job
       preempts one job.
   * - backlog change after the round's sample
     - A PREEMPT is decided for the running job with the latest deadline,
       and a window of its patch lowers its effective deadline by a credit,
       below the other running jobs, in each cycle from before the round's
       sample to after the send (case ``backlog``).
     - No job is preempted while the change comes before the PREEMPT leaves,
       and the PREEMPT goes to the running job with the latest effective
       deadline (RTL assertion in the dispatcher).
