source flow/tcl/load.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# layers
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# the level's own steps ahead of global routing
foreach step $::env(GRT_STEPS) {
  source $step
}

# global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt

# repair on the routed wires
# Slew and capacitance are repaired with a margin of 20%: on the tile's first
# routed run, placement buffers with high fanout that met their slew on the
# global-route estimate read up to 354 ps at SS after extraction, against the
# 320 ps limit (run 2026-12-23-ufd_tile-route-2).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_design.rpt
estimate_parasitics -global_routing
# The top's setup margin is larger, since its worst paths lost 73 ps from
# global route to the extracted wires (runs 2026-12-23-ufd_pool-grt-3 and
# -route-3).
repair_timing -setup -setup_margin [dict get {ufd_tile 10 ufd_pool 40} $level] -repair_tns 100
source flow/tcl/hold_cells.tcl
# With the chains in clock-leaf order the top's hold buffers take about 4% of
# its cell area after the tree, so its hold margin is raised from 5 to 15 ps
# for the misses of 10 to 20 ps at SS and after extraction that the previous
# layout's sign-off found (runs 2026-12-24-ufd_pool-grt and
# 2026-12-23-ufd_pool-route-3).
repair_timing -hold -hold_margin [dict get {ufd_tile 10 ufd_pool 15} $level] \
  -max_buffer_percent [dict get {ufd_tile 20 ufd_pool 40} $level]
# the level's own repair steps on the routed wires
foreach step $::env(GRT_REPAIR_STEPS) {
  source $step
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt

# ASAP7's technology LEF has no antenna rules, so this must find nothing
check_antennas -report_file $build/grt_antennas.rpt

global_connect
write_db $build/grt.odb

# reports
estimate_parasitics -global_routing
report_stage grt-repaired
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
