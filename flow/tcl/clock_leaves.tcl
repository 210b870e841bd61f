# clock nets longer than their wires allow
# The tree builder stops dividing a clock net's sinks at 15 of them, however
# far apart they lie, and the dispatcher's gated groups stand in a column
# 30 um wide and 530 um tall. On the tree of run 2026-12-26-ufd_pool-rebuild-4
# the registers of one tile job's clock spread over 170 um on one BUFx12.
# Global route lays such leaf nets on M2 and M3 (about 40 ohm/um) where the
# builder estimates M5 (19 ohm/um), and sign-off holds clock pins to 60 ps
# at TT.
#
# Each net whose register clock pins read over 50 ps at SS, with its wires
# estimated as M3, gets its loads split into compact groups. Each group gets
# a copy of the net's buffer at its centre, fed from that buffer's input, so
# that the registers keep their depth in the tree. The net above then drives
# the copies over the whole spread, so it is judged the same way with its
# wires estimated as M5, where global route lays the tree's own nets, and
# split in turn once. A net that no buffer drives, such as a clock gate's
# output, or whose driver a gate, a mux or a port drives, gets a buffer in
# front of each group and a tree of buffers above them instead. The balance
# step that follows brings every branch to one arrival.
#
# Splitting further up, to the tree's root, and splitting every slow net of
# the tree above the leaves took the register tree from 786 to 874 ps at SS
# and the tiles' clock delay chains from 7 to 14 buffers to 17 to 23, and
# the global route stage's hold repair then took the hold cells to 9.38% of
# the cell area (run 2026-12-27-ufd_pool-rebuild).
#
# The copies stay 1.5 um clear of the keep-out, which is obstructed on M1 to
# M7 and whose edges have no clock layers (run 2026-12-26-ufd_pool-rebuild-4).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit 50.0
set leaf_span 30.0
set tree_span 60.0
set group_size 8
set levels 2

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
proc clock_groups {iterms span} {
  global dbu group_size
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $group_size && ($width + $height) <= $span * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_point $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [clock_groups $lower $span] [clock_groups $upper $span]]
}

proc is_clock_sink {iterm} {
  return [[[$iterm getInst] getMaster] isSequential]
}

# Nets go by name, since a split can remove a net that is listed.
proc find_nets {names} {
  global block
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# worst slew at each net's loads, with the clock wires estimated on one layer
proc slow_nets {names layer} {
  global slew_limit
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  set slow {}
  foreach net [find_nets $names] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $slew_limit} {
      lappend slow [$net getName]
    }
  }
  set_wire_rc -clock -layer M5
  return $slow
}

proc leaf_nets {} {
  global block
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Splits one net's loads. Returns the net above a cloned buffer, or NULL.
set added 0
proc split_net {net span} {
  global block dbu added buffered
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set groups [clock_groups $loads $span]
  set parent NULL
  if {$driver ne "NULL" && [is_buffer $driver] && ![llength [$net getBTerms]]} {
    set parent [[$driver findITerm A] getNet]
    set above [net_driver $parent]
    if {$above eq "NULL" || ![is_buffer $above]} {
      set parent NULL
    }
  }
  # one compact group moves its buffer to it, if the buffer stands away
  if {[llength $groups] == 1} {
    if {$parent eq "NULL"} {
      return NULL
    }
    lassign [group_centre [lindex $groups 0]] x y
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $span * $dbu / 2} {
      return NULL
    }
  }
  set entry {}
  foreach group $groups {
    lassign [group_centre $group] x y
    set prefix clock_leaf_${added}
    if {$parent ne "NULL"} {
      set copy [odb::dbInst_create $block [$driver getMaster] $prefix]
      $copy setLocation {*}[clear_of_keepout $x $y [$driver getMaster]]
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block $prefix]
      $output setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
    } else {
      lassign [clear_of_keepout $x $y [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]] x y
      lappend entry [list $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    incr added
  }
  if {[llength $entry]} {
    lappend buffered [list [expr {$driver ne "NULL" && [is_buffer $driver]}] $entry]
  }
  if {$parent ne "NULL"} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $parent
}

# A buffer in front of each group, and a tree of buffers above them, halved
# along the longer side until each of its nets spans no more than the tree
# span. insert_buffer stops on the estimate of nets edited in the database
# (EST-0104), so the buffers follow a fresh estimate.
proc place_buffer {prefix x y pins} {
  global block
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] -load_pins $pins \
    -buffer_name $prefix -net_name $prefix]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return [list [$buffer getName]/A $x $y]
}

proc feed_tree {inputs} {
  global tree_span group_size added
  set xs [lmap input $inputs {lindex $input 1}]
  set ys [lmap input $inputs {lindex $input 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $inputs] <= $group_size && $width + $height <= $tree_span} {
    return $inputs
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $inputs]
  set half [expr {[llength $sorted] / 2}]
  set fed {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set below [feed_tree $part]
    set x [expr {[tcl::mathop::+ {*}[lmap input $part {lindex $input 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap input $part {lindex $input 2}]] / [llength $part]}]
    lappend fed [place_buffer clock_leaf_$added $x $y [lmap input $below {lindex $input 0}]]
    incr added
  }
  return $fed
}

proc place_top_buffer {inputs} {
  global block dbu added
  set first [$block findInst [string range [lindex $inputs 0 0] 0 end-2]]
  set driver [net_driver [[$first findITerm A] getNet]]
  if {$driver eq "NULL"} {
    return
  }
  set box [$driver getBBox]
  place_buffer clock_leaf_$added [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [lmap input $inputs {lindex $input 0}]
  incr added
}

proc insert_group_buffers {} {
  global buffered block
  estimate_parasitics -placement
  foreach item $buffered {
    lassign $item driven entry
    set inputs {}
    foreach group $entry {
      lassign $group prefix x y pins
      lappend inputs [place_buffer $prefix $x $y $pins]
    }
    set inputs [feed_tree $inputs]
    # a gate or a port drives the tree through a buffer of its own
    if {!$driven && [llength $inputs] > 1} {
      place_top_buffer $inputs
    }
  }
  set buffered {}
}

# nets of the tree above the leaves that the tree builder or this step made,
# for the report
proc tree_nets {} {
  global block
  set leaves [dict create]
  foreach name [leaf_nets] {
    dict set leaves $name 1
  }
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] && ![string match clock_leaf_* $name]} continue
    if {[$net getSigType] ne "CLOCK" || [dict exists $leaves $name] || [llength [$net getBTerms]]
        || [net_driver $net] eq "NULL"} continue
    set into_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set into_block 1
      }
    }
    if {!$into_block} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Splits the slow nets, then each net above a cloned buffer that is then
# over the limit, level by level.
proc split_levels {slow span} {
  global levels added slew_limit tree_span
  for {set level 0} {$level < $levels && [llength $slow]} {incr level} {
    set parents [dict create]
    foreach net [find_nets $slow] {
      set parent [split_net $net $span]
      if {$parent ne "NULL"} {
        dict set parents [$parent getName] 1
      }
    }
    insert_group_buffers
    set names [dict keys $parents]
    set slow [slow_nets $names M5]
    puts "clock leaves: level $level, $added buffers so far, [llength $slow] of [llength $names] nets above over $slew_limit ps with M5 wires"
    set span $tree_span
  }
}

# leaves and the nets above them
set buffered {}
set names [leaf_nets]
set slow [slow_nets $names M3]
puts "clock leaves: [llength $slow] of [llength $names] leaf nets over $slew_limit ps with M3 wires"
split_levels $slow $leaf_span

set names [leaf_nets]
set slow [slow_nets $names M3]
puts "clock leaves: $added buffers, [llength $slow] of [llength $names] leaf nets over $slew_limit ps with M3 wires"
set names [tree_nets]
set slow [slow_nets $names M5]
puts "clock leaves: [llength $slow] of [llength $names] tree nets over $slew_limit ps with M5 wires"
foreach name [lrange $slow 0 9] {
  puts "  $name"
}
estimate_parasitics -placement
