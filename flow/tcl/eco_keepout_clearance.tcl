# cells against the keep-out, in the top's ECO
#
# The keep-out is obstructed on M1 to M7, and the placement blockage ends at
# its edge, so a cell may stand against it. The detailed route of the rebuilt
# top ended with one marker that 60 optimization iterations did not clear: M4
# spacing between the keep-out and the output net of tile link 5's entry-4
# clock gate, which stands 0.16 um from it (run 2026-12-26-ufd_pool-route).
# For each marker of the detailed route's last report between an obstruction
# and one net, the cell of that net nearest the marker, if it stands within
# 2 um of the keep-out, moves 1.5 um away from it, and the ECO legalizes it
# and routes its nets again. Of the 129 cells with a clock pin within 0.5 um
# of the keep-out, only this one had a marker.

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
  lassign [$best getLocation] x y
  if {$west} {
    set x [expr {$kx0 - $away - ($x1 - $x0)}]
  } else {
    set y [expr {$ky0 - $away - ($y1 - $y0)}]
  }
  $best setPlacementStatus PLACED
  $best setLocation $x $y
  lappend ::eco_moved [$best getName]
  puts [format "eco keep-out: %s of net %s moved to (%.3f, %.3f), 1.5 um from the keep-out" [$best getName] \
    [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco keep-out: $markers markers between an obstruction and one net, [llength $::eco_moved] cells moved"
