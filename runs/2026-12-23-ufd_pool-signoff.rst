Whole sign-off of the top, and the constraint fixes it called for
=================================================================

The top of run ``2026-12-23-ufd_pool-route-2`` had its first whole
``signoff run --record`` on the tree of that run (commit ``a00d6fe``), in a
checkout of its own with a copy of the build folder, on eight jobs. It took
46 minutes, DRC the longest part. The verdict was SIGNOFF FAIL: two project
checks failed and thirteen groups were open.

============  =======  ==================================================
group         verdict  worst item
============  =======  ==================================================
size          PASS
placement     PASS
grid          PASS
routing       PASS
parasitics    PASS
corners       PASS
power         PASS     59.2 mW
lvs           PASS
equiv         PASS
exceptions    PASS
constrained   PASS
sdc           PASS
design        PASS
goals         PASS
structure     OPEN     17 constant outputs and 6 unread inputs unlisted
crossings     OPEN     fabric mux first stage feeds the divider
electrical    OPEN     slew 0.402 ns at SS on place14919/A (0.32)
slack         OPEN     recovery in shift -2.772 ns, hold in shift -1.010 ns
clocks        OPEN     clock slew 197 ps at TT on 51 pins (60)
ir            OPEN     VDD 2.19% at u_frame_unit.u_ram.u_macro (1.8)
macros        OPEN     tile LEF obstructions differ from the layout's
rtl           OPEN     3,717 of 15,591 registers' next states differ
drc           OPEN     29 markers of M9.W.5 in the sampled windows
bench         OPEN     order case in run test=preempt
gatesim       OPEN     order case on both netlists
coverage      OPEN     needs every run to pass
mutants       OPEN     needs every run to pass
levels        FAIL     no tile run in this build folder's copy
record        FAIL     pending row for a record that now exists
============  =======  ==================================================

The ``levels`` failure comes from the copy. The tile's own sign-off report
was not copied with its build, so the command found no run of the tile on
this GDS. The ``record`` row wrote 16 figures of the top to
``runs/signoff.csv``.

DRC
---

The deck found 29 places in 206 of the die's 1,026 windows where M9 is wider
than its maximum:

::

    fail rule/M9.W.5: 29 of 'Max. width of M9 : 2000nm' at (117.20, 15.12) in ufd_pool,
      (97.20, 267.62) in ufd_pool, (67.20, 365.12) in ufd_pool and 26 more; stock blocks have none

They are the 8 um M9 straps between bump columns and the 18 um pads. The
floorplan now draws three pairs of 2 um straps in place of each pair of 8 um
ones, and each pad as six 2 um fingers 1.2 um apart. The IR feed points
were written again, one on each finger over each V8 array (480 points, 320
before). The floorplan check joins the fingers of one pad, and it failed on
the previous feed points (80 of 320 off a finger) before they were rewritten.

Slack and the mode constraints
------------------------------

Most slack misses were constraints that did not describe the test modes as
the specification does:

- Scan inputs were timed in func and capture into the tiles' chain inputs
  through their hold delay chains (setup -1.501 ns at SS). The scan enables
  are low in both modes, by case analysis in func and by the controller in
  capture, which an assertion now checks, so the setup from ``scan_in`` is
  cut there and the hold check stays.
- The scan-enable paths kept their hold check at the launching edge
  (-1.010 ns in shift, 15,781 endpoints). The controller's assertions hold
  every enable change four core cycles from any edge of the clock it
  enables, and the hold is now checked two core cycles ahead of the change.
- ``core_rst_n`` was timed in shift and capture into the controller's
  asynchronous pins (recovery -2.772 ns). The specification holds it high
  from the entry into test mode to the exit, so both modes now set it by
  case analysis.
- In func the test gates of the clock muxes were timed from the phase
  enables (hold -196 ps). The divider is stopped and every ``test_on`` flop
  clear there, so their enables are held low by case analysis.

Run again on the same layout with these constraints (commit ``5610950``),
slack had 10 of 69 items open instead of 27 of 81:

::

    fail setup/func/SS: -0.065846 ns, u_dispatcher.u_tournament.group_select[4] to
      u_dispatcher.u_tournament.a_deadline[0][61]/D; 49 of 33893 endpoints miss
    fail hold/func/FF: -0.02537 ns, g_tile[1].u_link.up_link_data[58] to
      g_tile[2].u_link.up_link_data[53]/SI; 227 of 33314 endpoints miss
    fail hold/shift/SS: -0.21677 ns, u_test_control.select_phase to
      u_test_control.g_core_mux[1].u_mux.test_sample/D; 41 of 50516 endpoints miss
    fail hold/capture/SS: -0.31578 ns, scan_in[102] to
      u_regs.hold_patch_enable_inverted[20]/SI; 244 of 50520 endpoints miss

The remaining misses are layout ones: the tournament path that the flow
also reads at -66 ps, link hold at FF, the clock-mux sample flops that sit
near the divider, and scan inputs into the top's chains in capture, whose
delay chains were sized against the shift phases. The structure check
passed with the new ``[[allow]]`` entries. Crossings then listed the chain
inputs, now taken as static in func and capture, and the entry for the core
reset in test mode, which case analysis leaves with nothing to match; both
were mended in the configuration.

Not rerun
---------

The layout after these fixes (the M9 grid, the clock-mux change, the
dispatcher change, HB hold cells and the tile LEF) is a new build; its
records follow in their own run.
