source flow/tcl/load.tcl

set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set views [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "views"}]
set output [file join $build $views]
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

file mkdir $output
# The occupied layers are obstructed over the whole die, not over what is
# drawn, so that the placed abstract the top is built on and the routed one it
# is signed off with are the same LEF.
if {$corner eq "slow"} {
  set lef $output/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # keep-out
  # The top's keep-out is a routing obstruction on M1 to M7 and a placement
  # blockage. Every layer on which the level draws nothing inside it is left
  # open there for the chip's own cell, and the others stay obstructed.
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set drawn {}
  if {[llength $keepout]} {
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1
              || [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
          lappend drawn [[$box getTechLayer] getName]
        }
      }
    }
    set drawn [lsort -unique $drawn]
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set split [string first "\n  OBS\n" $text]
  if {$split < 0} {
    error "no obstructions in $lef"
  }
  set obstructions ""
  foreach line [split [string range $text $split end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set cut [expr {[llength $keepout] && $layer ni $drawn}]
      set written 0
      append obstructions "$line\n"
    } elseif {[regexp {^\s*RECT\s} $line]} {
      if {$written} continue
      set written 1
      lassign $die_box x0 y0 x1 y1
      set boxes [list $die_box]
      if {$cut} {
        lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
        set boxes [list [list $x0 $y0 $x1 $keep_y0] [list $x0 $keep_y1 $x1 $y1] \
          [list $x0 $keep_y0 $keep_x0 $keep_y1] [list $keep_x1 $keep_y0 $x1 $keep_y1]]
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $bx0 && $by1 > $by0} {
          append obstructions "     RECT  [join [lmap value $box {expr {double($value) / $units}}] { }] ;\n"
        }
      }
    } else {
      append obstructions "$line\n"
    }
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 $split][string trimleft [string trimright $obstructions "\n"] "\n"]\n"
  close $file
}
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib
