source flow/tcl/load.tcl

read_db $build/stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# electrical repair and setup repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the buffers that repair added
global_connect

write_db $build/place.odb

# reports
set cells [instances_of_type [ord::get_db_block] CORE]
set slvt [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts [format "place: %d cells, %.1f um2, %.1f%% SLVT" [llength $cells] [master_area $cells] \
  [expr {100.0 * $slvt / [llength $cells]}]]
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/place_paths.rpt

