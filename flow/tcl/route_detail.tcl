source flow/tcl/load.tcl

read_db $build/grt.odb
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route \
  -output_drc $build/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
