Gate-level simulation, func IR and capture bench on the routed top
=================================================================

These ran on the final databases of runs ``2026-12-24-ufd_pool-route`` (top)
and ``2026-12-24-ufd_tile-signoff`` (tile), the committed layout.

Gate-level simulation
---------------------

Sign-off's gatesim had not run on the top before. It ran alone with
``--only gatesim`` on 6 cores and took 236 s:

::

    signoff run -j 6 signoff/ufd_pool.toml --only gatesim --out <own folder>
    PASS  gatesim      24 of 24 items passed, 236 s
    SIGNOFF PARTIAL ufd_pool (not signed off)

Every one of the twelve bench runs passes on the synthesized and the final
netlist from three random starts and from all ones (``final/test=workload``
gives ``FIGURE cycles_per_job 10.85``, as the RTL does).

Func IR from the workload
-------------------------

The workload's activity file annotated 0.6% of the top's pins, because the
bench file was left untraced and with it the pool's instance. With the
bench's variables public instead (``tb/power/workload.vlt``) the Verilator
build passes with the bench file traced. ``make workload-activity`` then
passed the bench on both netlists and recorded the window of 384 jobs
(core cycles 195 to 4362), and the IR check ran for each level in func:

::

    PASS  ir-func-activity-ufd_tile: 100044 of 100044 pins annotated (100.0%)
    PASS  ir-func-VDD-ufd_tile: 0.09% (0.6 mV) at 1.9 mW from 182 feed points, drop times 1.25 (under 0.75%)
    PASS  ir-func-VSS-ufd_tile: 0.11% (0.7 mV) at 1.9 mW from 182 feed points, drop times 1.25 (under 0.75%)
    PASS  ir-func-activity-ufd_pool: 237596 of 237596 pins annotated (100.0%)
    PASS  ir-func-VDD-ufd_pool: 2.07% (14.5 mV) at 53.6 mW from 120 feed points, drop times 1.25 (under 2.25%)
    PASS  ir-func-VSS-ufd_pool: 1.50% (10.5 mV) at 53.6 mW from 120 feed points, drop times 1.25 (under 2.25%)

The shift checks were not rerun, and their figures stand from run
``2026-12-24-ufd_pool-checks``.

Capture bench
-------------

``make capture-check`` is new. It drives the test protocol on the clock
controller's RTL and records every edge of ``top_clk``, the four
``pair_clk`` and ``fabric_clk``:

::

    capture 1: scan_en low at 1 scan_clk edge, F = 28, capture pulses top_clk 2, pair_clk 2 2 2 2, fabric_clk 1, first shift edge at cycle 40
    CAPTURE CHECK PASS: 8 captures and 5 test-mode exits, each capture with exactly 2 core_clk pulses on top_clk and every pair_clk on the same edges and 1 shift_ph0 pulse on fabric_clk

Built against a copy of the controller with a third core pulse
(``CAPTURE_FAULT=pulse``), it fails with 45 errors. With the scan enables
two cycles late (``CAPTURE_FAULT=hold``), which the controller's own
assertion accepts, it fails with 117 errors.

The bench also showed one case that the test protocol does not cover. After
an exit that leaves the divider stopped with shift_ph0 high, the next entry
gives a ``scan_clk`` edge together with ``test_mode`` that registers no
``scan_en``. A tester counting ``scan_clk`` edges from ``test_mode`` is one
edge off there. The bench prints a note for it, and it is listed in
``signoff/pending``. No netlist capture simulation was run.
