source flow/tcl/load.tcl

read_db $build/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 and
# above, so its wires are estimated as M5 (19 ohm/um) to keep the builder
# from buffering for a resistance that the routed tree does not have.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
if {$level eq "ufd_pool"} {
  source flow/tcl/cts_memories.tcl
}

# tree
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$level eq "ufd_pool"} {
  source flow/tcl/cts_balance.tcl
  source flow/tcl/scan_reorder.tcl
}

report_stage tree
report_clock_skew -digits 3

# repair after the tree
# Setup is repaired at SS and hold at FF, both with margin, because the
# routed wires and the block's place in the top still cost a few ps. The
# tile lost 2 ps of hold from the flow to sign-off. At the top, 11,757
# endpoints missed hold before repair on a trial tree, most of them direct
# links between clock-gated groups that miss by 10 to 60 ps, and every one
# takes its margin in buffers, so the top keeps 6 ps. The top's 48 scan
# inputs of pairs 1 to 3 each need about 0.6 ns at FF, which took the top
# past the repair's default cap of buffers (RSZ-0060), so the cap is raised.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
source flow/tcl/hold_cells.tcl
repair_timing -hold -hold_margin [dict get {ufd_tile 12 ufd_pool 6} $level] \
  -max_buffer_percent [dict get {ufd_tile 20 ufd_pool 40} $level]
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# supplies of the buffers that the tree and repair added
global_connect

write_db $build/cts.odb

# reports
report_stage cts
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
