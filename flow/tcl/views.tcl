source flow/tcl/load.tcl

read_db $build/final.odb

# The top reads the tile's arcs without the port driver, which
# write_timing_model would otherwise count into every arc, so the SDC's
# set_driving_cell is read as a no-op here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $build/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/ufd_tile.lef
}
write_timing_model -library_name ufd_tile_$corner $build/views/ufd_tile_$corner.lib
