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
# The occupied layers are obstructed over the whole die, not over what is
# drawn, so that the placed abstract the top is built on and the routed one it
# is signed off with are the same LEF.
if {$corner eq "slow"} {
  set lef $build/$views/ufd_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
  set file [open $lef]
  set text [read $file]
  close $file
  set split [string first "\n  OBS\n" $text]
  if {$split < 0} {
    error "no obstructions in $lef"
  }
  set obstructions [regsub -all -line {^(\s*RECT)\s.*;$} [string range $text $split end] "\\1  [join $box { }] ;"]
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
}
write_timing_model -library_name ufd_tile_$corner $build/$views/ufd_tile_$corner.lib
