Interface specification
=======================

The pool (``ufd_pool``) is driven through its syndrome, frame, AHB-Lite and
test ports and configured through the AHB-Lite registers below, and each tile
(``ufd_tile``) through its two links. Times are in cycles of the clock named.
The functions behind the ports are described in the specification
(Hummingbird-UFD decoder pool).

Pool ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active, at least 8 core_clk cycles
   * - ``syn_valid``
     - in
     - 1
     - core_clk
     - syndrome word offered
   * - ``syn_ready``
     - out
     - 1
     - core_clk
     - syndrome word taken when valid and ready are both high
   * - ``syn_data``
     - in
     - 64
     - core_clk
     - {3'b0, patch[4:0], round[7:0], z_checks[23:0], x_checks[23:0]}
   * - ``frm_req_valid``
     - in
     - 1
     - core_clk
     - frame read request
   * - ``frm_req_ready``
     - out
     - 1
     - core_clk
     - request taken when valid and ready are both high
   * - ``frm_req_row``
     - in
     - 6
     - core_clk
     - frame row, 2 patch + type
   * - ``frm_rsp_valid``
     - out
     - 1
     - core_clk
     - high exactly 4 cycles after a request is taken
   * - ``frm_rsp_data``
     - out
     - 64
     - core_clk
     - frame in bits 48:0 and zero in bits 63:49, valid with
       ``frm_rsp_valid``
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - ahb_hclk
     - fabric reset, low active, released synchronously, at least 2 cycles
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ahb_hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ahb_hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 to shift, 0 to capture
   * - ``scan_in``
     - in
     - 114
     - scan_clk
     - chain inputs, tile k chain i at bit 8 k + i and top chain j at
       bit 64 + j
   * - ``scan_out``
     - out
     - 114
     - scan_clk
     - chain outputs, numbered as ``scan_in``, low when ``test_mode`` is low
   * - ``scan_clk``
     - out
     - 1
     -
     - shift_ph0 while ``test_mode`` is high, else low

Every input except the clocks and resets is sampled by a register at the port,
and every output except ``scan_clk`` comes from a register (``syn_ready`` and
``frm_req_ready`` are registers gated by ``core_rst_n``, so they fall as soon as
the reset is asserted).

Scan pins
~~~~~~~~~

In shift the tester drives ``scan_in`` and ``scan_en`` and strobes ``scan_out``
against ``scan_clk``. Chains of tile pair k shift on shift_phk, whose rising
edge follows the rising edge of ``scan_clk`` by k core_clk periods. An input
must be stable from 2 ns before to 0 ns after the rising edge of its chain's
phase, and an output is stable for the 2 ns before the next rising edge of
its chain's phase.

The tester counts every step of entry, capture and exit in ``scan_clk``
edges, as the specification gives them (section Test protocol, part Entry,
exit and reset). The first ``scan_clk`` edge after ``test_mode``
rises registers ``scan_en`` on every entry, provided that ``test_mode`` was
low for the protocol's minimum time before it.

Syndrome ingress
~~~~~~~~~~~~~~~~

``syn_ready`` is low while the core is in reset, until the core holds a valid
configuration, and in any cycle the ingress cannot take a word. It is also
low, for every patch, in the cycle after any cycle in which an enabled patch
has its PATCH_IDLE bit set in the core. Such patches have their two frame rows
cleared one at a time, each in three core_clk cycles plus any cycle in which a
frame delta is pending, and after a core reset the first starts only once all
frames are cleared. Enabling all 32 patches at once while they are idle
therefore closes the ingress for 96 cycles plus the cycles with a delta
pending. The sender may hold ``syn_valid`` high and change ``syn_data`` only
after a transfer.

Frame port
~~~~~~~~~~

A request taken in cycle t is answered in cycle t+4. ``frm_req_ready`` is low
from the moment ``core_rst_n`` falls, while the frames are cleared after a core reset (at least 64 cycles after the
synchronized release), and in the cycle in which a drain is selected, because
the drain then reads the frame memory in the cycle that a request taken there
would. Responses come in request order, one a cycle at most.
A core reset cancels the answers of requests that are still due at its first
core_clk edge.

AHB-Lite
~~~~~~~~

Every transfer completes with no wait state (``ahb_hreadyout`` is always high)
and an OKAY response (``ahb_hresp`` is always 0). Only word transfers
(``ahb_hsize`` = 2) write. A read of any size returns the whole word. An
address with no register reads as zero and ignores writes. A read in the data
phase that follows a write to the same address returns the new value.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core_clk, or the pair's shift phase in shift
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, low active
   * - ``dn_valid``, ``dn_data[63:0]``
     - in
     -
     - down link from the top
   * - ``dn_ready``
     - out
     - 1
     - high whenever the tile is out of reset
   * - ``up_valid``, ``up_data[63:0]``
     - out
     -
     - up link to the top
   * - ``up_ready``
     - in
     - 1
     - advance notice from the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls from the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, ``scan_out`` low when ``test_mode`` is low

Every tile port is registered at the pin. Each ``scan_out`` bit leaves its
chain's last flop through an AND gate with ``test_mode``.

Registers
---------

Registers are 32 bits wide at word addresses on the AHB-Lite port. Reset
values apply after ``ahb_hresetn``. Status registers are snapshots of the
core (see the specification, Registers and crossings). After a fabric reset
alone they read their reset values until the first snapshot after the release
arrives, which can be as early as the first read after the release. The
handshake runs on through the reset, so that snapshot is no older than any
other snapshot. From 6 ahb_hclk plus 6 core_clk cycles after the release, a
read again returns values at most 9 ahb_hclk plus 7 core_clk cycles old.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x55FD0401
     - 31:16 design code, 15:8 window rounds D, 7:0 revision
   * - 0x004
     - PATCH_ENABLE
     - RW
     - 0
     - bit p enables patch p. To restart patch p, software clears the bit,
       waits until PATCH_IDLE bit p reads 1, and then sets it.
   * - 0x008
     - PATCH_IDLE
     - RO
     - 0xFFFFFFFF
     - bit p is set while patch p is drained (see the specification,
       Patch enable and disable)
   * - 0x00C
     - PATCH_ERROR
     - RW1C
     - 0
     - bit p is set when patch p drops a word for its round or for
       overflow
   * - 0x010
     - BACKLOG_CREDIT
     - RW
     - 0
     - 19:0 cycles of deadline credit for each further window in backlog, at
       most 0x2AAAA (see the specification, Dispatcher). Larger values are not
       allowed.
   * - 0x014
     - PREEMPT_THRESHOLD
     - RW
     - 0
     - 19:0 distance to the effective deadline below which a job may
       preempt, an unsigned number of cycles. A winner past its effective
       deadline is urgent at any threshold, and 0x80000 and above make every
       winner urgent.
   * - 0x018
     - CONFIG_STATUS
     - RO
     - 0
     - bit 0 a configuration copy is in flight, bit 1 the core copy is valid
   * - 0x020
     - JOBS_DONE
     - RO
     - 0
     - jobs answered by CARRY, modulo 2^32
   * - 0x024
     - DEADLINE_MISSES
     - RO
     - 0
     - jobs whose CARRY arrived after their deadline
   * - 0x028
     - PREEMPTIONS
     - RO
     - 0
     - jobs answered by SAVE
   * - 0x02C
     - ROUNDS_DROPPED
     - RO
     - 0
     - words of enabled patches dropped for round order, for overflow or
       while the patch's PATCH_ERROR bit is set
   * - 0x080 + 4 p
     - DEADLINE_BUDGET[p]
     - RW
     - 0x00400
     - 19:0 cycles from a window's completion to its deadline, patch p,
       below 0x80000. Larger values are not allowed.

Counters clear on a core reset. PATCH_ERROR bit p is set by the core and
cleared by writing 1. The clear reaches the core with the configuration copy
that the write starts (see the specification, Registers and crossings). A word
that sets the bit in the core cycle in which the clear lands wins, and the bit
stays set. A word dropped only because the bit is set does not set it.

A read of PATCH_ERROR between the clearing write and the second snapshot after
the clear has reached the core may return the bit set or clear.

Shared resources
----------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - ring macro port
     - ingress write and window-loader read
     - The write goes first and the read waits a cycle. They never address
       the same row, because a needed row is never overwritten.
   * - context macro port
     - SAVE write, CARRY write, RELOAD read, carry read
     - Granted round robin in that order. The order is free, because no two
       of them address the same row in flight (a slot has one owner, and an
       entry's carry is read only after its write).
   * - frame row
     - drain write, pending delta, ``frm_`` read
     - The read returns the stored row xor the pending delta of any tile, so
       the result is the same before, during and after the drain.
   * - frame memory read port
     - drain and ``frm_`` request
     - The drain goes first, and ``frm_req_ready`` is low in the cycle before
       its read.
   * - dispatcher entry
     - CARRY or SAVE result, PREEMPT decision, selection
     - The result is applied first. A PREEMPT is not sent to a job whose
       answer has arrived, and a selected entry is checked again when it is
       dispatched.
   * - loader staging buffer
     - dispatch of the staged job to a tile that has just freed, and a
       PREEMPT decided for that job and not yet sent
     - The dispatch goes first and the decision is dropped, so no job is
       preempted for it. The job claimed next is judged on its own distance
       in a later tournament round.
   * - running jobs of the tiles
     - a job that may now be preempted on a tile (after a dispatch, the end
       of a RELOAD or a released slot), a grown backlog of such a job's
       entry or a new BACKLOG_CREDIT, and the tournament round that sampled
       the tile before it
     - The round makes no PREEMPT decision, and a decided PREEMPT not yet
       sent is dropped, so the victim is never chosen from a sample that
       misses a running job or its effective deadline. The next round
       samples the tile again.
   * - AHB register and its core copy
     - a write while a copy is in flight
     - The copy in flight keeps its values, and a new copy follows with the
       new ones. Writes between two copies reach the core together.
