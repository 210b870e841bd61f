# clock leaves over the slew limit
# The tree builder gives each gated group of the dispatcher a few BUFx24
# leaves whose registers lie over much of the spine, and sign-off holds clock
# pins to 60 ps at TT, which the builder does not know. On the first tree of
# this flow 58 register clock pins on eight such nets read up to 166 ps on the
# placement estimate (about the same at SS as at TT, since the wire dominates).
# Each net that drives a clock pin over 50 ps at SS gets its loads split into
# compact groups. Each group gets a copy of the net's buffer at its centre,
# fed from that buffer's input, and the buffer itself goes, so that the
# registers keep their depth in the tree. A BUFx12 added behind the net
# instead, as on run 2026-12-25-ufd_pool-route, made 2,000 registers and the
# gates among them about 25 ps later than the rest of the tree at SS after
# routing. A net that no buffer drives, such as a gate's output, still gets a
# buffer in front of each group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set slew_limit 50.0
set group_span 30.0
set group_size 8

# The keep-out is obstructed on M1 to M7, and clock nets route on M4 and
# above, so a leaf buffer at its groups' centre must not stand against it.
# On run 2026-12-26-ufd_pool-rebuild-4 two leaves stood at the keep-out's
# west edge, whose global-route cells have no M4 to M7 capacity, and the
# first global route ended with congestion on their nets. A leaf within
# 1.5 um of the keep-out moves out to 1.5 um on the nearer side.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepout_clearance [expr {round(1.5 * $dbu)}]

proc clear_of_keepout {x y master} {
  global keepout keepout_clearance
  if {![llength $keepout]} {
    return [list $x $y]
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set width [$master getWidth]
  set height [$master getHeight]
  set gap $keepout_clearance
  if {$x + $width <= $kx0 - $gap || $x >= $kx1 + $gap || $y + $height <= $ky0 - $gap || $y >= $ky1 + $gap} {
    return [list $x $y]
  }
  set moves [list \
    [list [expr {$kx0 - $gap - $width}] $y] [list [expr {$kx1 + $gap}] $y] \
    [list $x [expr {$ky0 - $gap - $height}]] [list $x [expr {$ky1 + $gap}]]]
  set best {}
  set best_distance {}
  foreach move $moves {
    lassign $move new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $move
      set best_distance $distance
    }
  }
  return $best
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# recursive halving along the longer side
proc clock_groups {iterms} {
  global dbu group_span group_size
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $group_size && ($width + $height) <= $group_span * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_point $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [clock_groups $lower] [clock_groups $upper]]
}

proc slow_clock_nets {} {
  global block slew_limit
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $slew_limit} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return [dict values $nets]
}

set added 0
for {set round 0} {$round < 2} {incr round} {
  set nets [slow_clock_nets]
  if {![llength $nets]} break
  set buffered {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set groups [clock_groups $loads]
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [pin_point $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set prefix clock_leaf_${added}
      if {$driver ne "NULL"} {
        set copy [odb::dbInst_create $block [$driver getMaster] $prefix]
        $copy setLocation {*}[clear_of_keepout [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] [$driver getMaster]]
        $copy setPlacementStatus PLACED
        set output [odb::dbNet_create $block $prefix]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $output
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
      } else {
        lassign [clear_of_keepout [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] \
          [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]] x y
        lappend buffered [list $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
      }
      incr added
    }
    if {$driver ne "NULL"} {
      set output [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }

  # insert_buffer stops on the estimate of nets edited in the database
  # (EST-0104), so the buffered groups follow a fresh estimate
  estimate_parasitics -placement
  foreach entry $buffered {
    lassign $entry prefix x y pins
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] -load_pins $pins \
      -buffer_name $prefix -net_name $prefix
  }
  estimate_parasitics -placement
  puts "clock leaves: round $round, [llength $nets] nets over $slew_limit ps, $added buffers so far"
}
foreach net [$block getNets] {
  if {[string match clock_leaf_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "clock leaves: $added buffers, [llength [slow_clock_nets]] nets still over $slew_limit ps"
