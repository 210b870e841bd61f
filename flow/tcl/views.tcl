source flow/tcl/load.tcl

set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set views [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "views"}]
read_db $build/$source.odb

# The top reads the tile's arcs without the port driver, which
# write_timing_model would otherwise count into every arc, so the SDC's
# set_driving_cell is read as a no-op here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
# the placed abstract has ideal clocks and placement parasitics
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $build/$views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/ufd_tile.lef
}
write_timing_model -library_name ufd_tile_$corner $build/$views/ufd_tile_$corner.lib
