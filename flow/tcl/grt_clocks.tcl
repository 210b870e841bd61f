# the top's clock edits and long-wire buffering on a first global route,
# ahead of the stage's own global route and repair
#
# The closing ECO's clock edits (eco_clocks.tcl) repaired the routed top on
# its extracted wires (run 2026-12-24-ufd_pool-eco), but that ECO's detailed
# route re-routes every net and does not converge. The same edits are made
# here, ahead of detailed routing, on the wires that a first global route
# estimates. The targets are raised by what those estimates missed on the
# previous layout (runs 2026-12-24-ufd_pool-grt and -route):
# - the down-spine gates' enables lost 78 ps of setup at SS from global route
#   to the extracted wires (-37 ps after the global route's repair, -115 ps
#   at sign-off), so each gate's chain grows until its enable has 100 ps;
# - the clock pin that sign-off read at 65.4 ps at SS (60.13 ps at TT, at
#   most 60) met the 55 ps limit of the ECO on the estimate, so pins over
#   50 ps move here;
# - the port registers that sign-off read up to 52 ps from their mean (at
#   most 58.8 ps of skew) move here from 30 ps.
# The stage then routes again and repairs slew, setup and hold with its own
# margins. Run 2026-12-24-ufd_pool-grt-2 made these edits after the stage's
# repair and repaired hold again with a margin of 20 ps: that buffered 9,234
# short paths and took hold buffers to 12.5% of cell area (at most 8%), so
# hold keeps the stage's 15 ps.
set eco_enable_target 100.0
set eco_slew_limit 50.0
set eco_port_offset 30.0

# The tree step brings each down-spine gate's registers to the mean of the
# register tree, which moves the gate's clock later and gives its enable
# that much more time. Its chain may delay them by 25 ps more, the room that
# the shift_ph0 spread leaves above the top's registers (the memories sit
# 50 ps ahead of them and the tiles within 20 ps).
set eco_chain_window 25.0

# the wall-clock time at the end of each step, for the run record
proc stage_time {step} {
  puts "stage time: $step done at [clock format [clock seconds] -format %H:%M:%S]"
}
stage_time "steps ahead of the clock edits"

pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/grt_congestion_clocks.rpt
estimate_parasitics -global_routing
report_stage grt-clocks-before

# Setup is repaired first, as the stage does, so that each chain is only as
# long as the clock latency needs: on the unrepaired wires the chains came
# to 7 to 11 buffers, against 3 to 8 after the repair.
stage_time "first global route"
global_route -start_incremental
repair_timing -setup -setup_margin 40 -repair_tns 100
stage_time "setup repair"
source flow/tcl/eco_clocks.tcl
# Register clock pins that the clock-pin step found no nearby leaf net for
# get a clock buffer of their own, as in the closing ECO. On the first
# rebuild with the current RTL, 17 clock pins read over 60 ps at SS on the
# stage's global route (run 2026-12-27-ufd_pool-rebuild), the worst the
# clock controller's five func_on flops at 96.4 ps, whose falling-edge clock
# an INVx1 drives across 17 um; those pins read 15 ps on the placement
# estimate, so only a global route shows them.
source flow/tcl/eco_clock_slew.tcl
report_stage grt-clocks-edits
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_edits.rpt
stage_time "clock edits"

# Slew: 48 pins read over 0.32 ns at SS on the previous layout's extracted
# wires, the worst the inputs of the repeaters that carry the link buses
# through the channels beside the tiles, 150 um apart (place17737/A 0.399 ns,
# run 2026-12-24-ufd_pool-route). 24 fF of such a net's 32 fF is coupling to
# the neighbouring bus bits, which global route does not estimate. Nets are
# cut at 100 um (2,590 buffers on 2,369 nets in run
# 2026-12-24-ufd_pool-grt-2), and slew is held to 70% of the limit.
# The cuts are made on the placement estimate, outside the incremental global
# route: inside it every cut rerouted its nets, and the step had not ended
# after more than an hour on 8 threads (run 2026-12-26-ufd_pool-rebuild-4).
# The stage routes every net again right after this step, and repairs slew
# on those wires with its own margin.
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20
detailed_placement
estimate_parasitics -placement
report_stage grt-clocks-cuts
stage_time "long-wire cuts"
