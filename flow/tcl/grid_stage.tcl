source flow/tcl/load.tcl

read_db $build/route.odb
source flow/tcl/grid_eco.tcl
write_db $build/grid.odb
