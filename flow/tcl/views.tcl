source flow/tcl/load.tcl

read_db $build/place.odb

# The top reads the tile's arcs without the port driver, which
# write_timing_model would otherwise count into every arc, so the SDC's
# set_driving_cell is read as a no-op here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/ufd_tile.lef
}
write_timing_model -library_name ufd_tile_$corner $build/views/ufd_tile_$corner.lib
