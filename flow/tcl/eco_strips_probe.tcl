source flow/tcl/load.tcl

# rule check in the strips of eco_check.tcl
# The strips come from the wiring of the listed nets, or from STRIPS_IN, so
# that the ECO's input can be checked over the same area. Every marker is
# written with its sources and far corner.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set channel [open $::env(NETS)]
set names [lsort -unique [split [string trim [read $channel]] \n]]
close $channel

# strips
# Each 10 um band of rows is cut into runs of 10 um bins that hold wiring of a
# routed net, at most 60 um long, and every run is checked with 1 um around
# it. A marker counts in the run whose own area it touches, since shapes cut
# at a box's edge give false markers there.
set bin [expr {10 * $dbu}]
set margin [expr {1 * $dbu}]
set columns [expr {([$die xMax] - [$die xMin] + $bin - 1) / $bin}]
set occupied [dict create]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wired 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
  incr wired
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set column0 [expr {([$shape xMin] - [$die xMin]) / $bin}]
      set column1 [expr {([$shape xMax] - [$die xMin]) / $bin}]
      set row0 [expr {([$shape yMin] - [$die yMin]) / $bin}]
      set row1 [expr {([$shape yMax] - [$die yMin]) / $bin}]
      for {set row $row0} {$row <= $row1} {incr row} {
        for {set column $column0} {$column <= $column1} {incr column} {
          dict set occupied $row $column 1
        }
      }
    }
  }
}
set strips {}
foreach row [lsort -integer [dict keys $occupied]] {
  set start -1
  for {set column 0} {$column <= $columns} {incr column} {
    set full [dict exists $occupied $row $column]
    if {$full && $start < 0} {
      set start $column
    }
    if {$start >= 0 && (!$full || $column - $start == 6)} {
      lappend strips [list [expr {[$die xMin] + $start * $bin}] [expr {[$die yMin] + $row * $bin}] \
        [expr {min([$die xMin] + $column * $bin, [$die xMax])}] [expr {min([$die yMin] + ($row + 1) * $bin, [$die yMax])}]]
      set start [expr {$full ? $column : -1}]
    }
  }
}
if {[info exists ::env(STRIPS_IN)]} {
  set channel [open $::env(STRIPS_IN)]
  set strips [read $channel]
  close $channel
}
set channel [open $::env(OUT).strips w]
puts $channel $strips
close $channel
puts "eco check: $wired routed nets with wire in [llength $strips] strips"

# The checker reads every guide of the block on each call, so the guides are
# cleared in this session, which writes no database.
foreach net [$block getNets] {
  $net clearGuides
}

set found [dict create]
set again [dict create]
set index 0
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set report $::env(OUT).part
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $report -marker_name eco_check_[incr index]
  set channel [open $report]
  set text [read $channel]
  close $channel
  puts "strip $index: [llength [regexp -all -inline {violation type} $text]] markers"
  foreach {match type sources corners far_corners layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([^)]+)\) - \(([^)]+)\) on Layer (\S+)} $text] {
    lassign [split [string map {" " ""} $corners] ,] mx0 my0
    set mx0 [expr {round($mx0 * $dbu)}]
    set my0 [expr {round($my0 * $dbu)}]
    if {$mx0 < $x0 || $mx0 > $x1 || $my0 < $y0 || $my0 > $y1} continue
    set key [list $type $layer $mx0 $my0]
    if {[dict exists $found $key]} continue
    dict set found $key $sources
    lassign [split [string map {" " ""} $far_corners] ,] mx1 my1
    dict set far $key [list [expr {round($mx1 * $dbu)}] [expr {round($my1 * $dbu)}]]
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set again $name 1
      }
    }
  }
}
set types [dict create]
dict for {key sources} $found {
  dict incr types [lindex $key 0]
}
puts "eco check: [dict size $found] markers ([join [lmap {type count} $types {format "%s %d" $type $count}] {, }]), [dict size $again] nets to route again"

set channel [open $::env(OUT) w]
dict for {key sources} $found {
  puts $channel "$key $sources | [dict get $far $key]"
}
close $channel
