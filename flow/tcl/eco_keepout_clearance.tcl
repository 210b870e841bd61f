# cells against the keep-out, in the top's ECO
#
# The keep-out is obstructed on M1 to M7, and the placement blockage ends at
# its edge, so a cell may stand against it. The detailed route of the rebuilt
# top ended with one marker that 60 optimization iterations did not clear: M4
# spacing between the keep-out and the output net of tile link 5's entry-4
# clock gate, which stood 0.16 um west of it while the net's root buffer
# stands under its south edge, so the net ran along the keep-out's edge (run
# 2026-12-26-ufd_pool-route). An ECO that moved the gate 1.5 um west left the
# same marker 0.3 um lower, since the net still turned round the keep-out's
# corner. For each marker of the detailed route's last report between an
# obstruction and one net, the cell of that net nearest the marker, if it
# stands within 2 um of the keep-out, moves to the mean of the net's other
# cells, kept 1.5 um outside the keep-out on the side nearer that point, and
# the ECO legalizes it and routes its nets again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepout]} {
  error "eco keep-out: the level has no M4 obstruction"
}
lassign $keepout kx0 ky0 kx1 ky1
set near [expr {round(2.0 * $dbu)}]
set away [expr {round(1.5 * $dbu)}]
set report $build/route_drc.rpt
if {![file exists $report]} {
  error "eco keep-out: no detailed route report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set ::eco_moved {}
set markers 0
foreach {match sources bx0 by0 bx1 by1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  if {![string match *obstruction* $sources]} continue
  set nets [regexp -all -inline {net:(\S+)} $sources]
  if {[llength $nets] != 2} continue
  incr markers
  set name [lindex $nets 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco keep-out: no net $name of a marker"
  }
  set mx [expr {round(($bx0 + $bx1) / 2.0 * $dbu)}]
  set my [expr {round(($by0 + $by1) / 2.0 * $dbu)}]
  set best NULL
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mx) + abs(([$box yMin] + [$box yMax]) / 2 - $my)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} continue
  set box [$best getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  # beside the west edge, or below the south edge
  set west [expr {$x1 <= $kx0 && $kx0 - $x1 < $near && $y1 > $ky0 && $y0 < $ky1}]
  set south [expr {$y1 <= $ky0 && $ky0 - $y1 < $near && $x1 > $kx0 && $x0 < $kx1}]
  if {!$west && !$south} {
    puts "eco keep-out: [$best getName] of marker net [$net getName] is not beside the keep-out, left"
    continue
  }
  # the mean of the net's other cells
  set sum_x 0
  set sum_y 0
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $best} continue
    lassign [$inst getLocation] ox oy
    incr sum_x $ox
    incr sum_y $oy
    incr others
  }
  if {!$others} {
    error "eco keep-out: marker net [$net getName] has no other cell"
  }
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set x [expr {$sum_x / $others}]
  set y [expr {$sum_y / $others}]
  # kept outside the keep-out, grown by the clearance, on the nearer side
  if {$x + $width > $kx0 - $away && $x < $kx1 + $away && $y + $height > $ky0 - $away && $y < $ky1 + $away} {
    set to_west [expr {$x + $width - ($kx0 - $away)}]
    set to_south [expr {$y + $height - ($ky0 - $away)}]
    if {$to_west <= $to_south} {
      set x [expr {$kx0 - $away - $width}]
    } else {
      set y [expr {$ky0 - $away - $height}]
    }
  }
  $best setPlacementStatus PLACED
  $best setLocation $x $y
  lappend ::eco_moved [$best getName]
  puts [format "eco keep-out: %s of net %s moved to (%.3f, %.3f), beside its net's other cells" [$best getName] \
    [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco keep-out: $markers markers between an obstruction and one net, [llength $::eco_moved] cells moved"
