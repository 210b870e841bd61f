source flow/tcl/load.tcl

# rule check in the strips of the last route
# The router can leave spacing markers where its worker boxes meet, which it
# does not see itself (two M3 via enclosures 2 nm apart at a corner on the
# tile test case, run 2026-12-25-ufd_tile-eco-converge). Its own checker
# therefore runs over the strips that hold every net that the ECO changed,
# on the route's result and on the ECO's placed input, and only the markers
# that the input lacks count (flow/eco_markers.py). The checker reads 552
# markers over the whole routed tile that were there before any ECO (run
# 2026-12-25-ufd_tile-eco-drc). Every strip is checked with 1 um around it,
# and a marker counts in the strip that holds its lower left corner, since
# shapes cut at a box's edge give false markers there.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {1 * $dbu}]

set channel [open $build/eco_strips.txt]
set strips [split [string trim [read $channel]] \n]
close $channel

# The checker reads every guide of the block on each call, so the guides are
# cleared in this session, which writes no database.
foreach net [$block getNets] {
  $net clearGuides
}

set found [dict create]
set index 0
set report $::env(ECO_CHECK_OUT).part
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $report -marker_name eco_check_[incr index]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set entries [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([^)]+)\) - \(([^)]+)\) on Layer (\S+)} $text]
  if {[llength $entries] / 6 != [llength [regexp -all -inline {violation type} $text]]} {
    error "eco check: unparsed markers in strip $index"
  }
  foreach {match type sources corner far_corner layer} $entries {
    lassign [lmap value [split [string map {" " ""} $corner] ,] {expr {round($value * $dbu)}}] mx0 my0
    lassign [lmap value [split [string map {" " ""} $far_corner] ,] {expr {round($value * $dbu)}}] mx1 my1
    if {$mx0 < $x0 || $mx0 > $x1 || $my0 < $y0 || $my0 > $y1} continue
    dict set found [list $type $layer $mx0 $my0] [list $mx1 $my1 [regexp -all -inline {net:\S+} $sources]]
  }
}
file delete $report

set channel [open $::env(ECO_CHECK_OUT) w]
dict for {key value} $found {
  puts $channel [join [concat $key $value] \t]
}
close $channel
puts "eco check: [dict size $found] markers in [llength $strips] strips of [file tail $::env(ECO_INPUT)]"
