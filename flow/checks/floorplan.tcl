source flow/checks/verdict.tcl
need_env {LEVEL ODB}
need_file $::env(ODB)
set level $::env(LEVEL)
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$level.sources.toml"}]
need_file $sources_file
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL  setup: $::env(ODB) holds no $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc cut_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return ""
  }
  return [[[$via getViaParams] getCutLayer] getName]
}

# sources file: one net header, then one point a line
set sources [dict create]
set unparsed {}
set handle [open $sources_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\]\s*$} $line] || $line eq {[power.sources]}} continue
  if {[regexp {^(\w+) = \[$} $line -> net]} continue
  if {[info exists net] && [regexp {^\s*\["(\w+)", ([-\d.]+), ([-\d.]+)\],?$} $line -> layer x y]} {
    dict lappend sources $net [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    continue
  }
  lappend unparsed $line
}
close $handle
if {[llength $unparsed] || [dict size $sources] == 0} {
  unreadable floorplan-sources-$level "$sources_file: no points, or lines not understood: [lrange $unparsed 0 2]"
  finish
}

# tile: every source on an M6 pin of its net
if {$level eq "ufd_tile"} {
  set stray {}
  set count 0
  dict for {net points} $sources {
    set shapes {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [box_of $box]]
        }
      }
    }
    foreach point $points {
      lassign $point layer x y
      incr count
      set found 0
      foreach shape $shapes {
        if {[lindex $shape 0] eq $layer && [inside $x $y [lindex $shape 1]]} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend stray "$net ($layer [um $x] [um $y])"
      }
    }
  }
  judge [expr {$count > 0 && [llength $stray] == 0}] floorplan-sources-$level \
    "[llength $stray] of $count points of $sources_file off a supply pin of their net: [lrange $stray 0 3]"
  finish
}

# channels
# Beside every macro, the widest strip without rows or another macro
# is found by sampling each side every micron.
set core [box_of [$block getCoreArea]]
set objects {}
foreach row [$block getRows] {
  lappend objects [list row [box_of [$row getBBox]]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend objects [list [$inst getName] [box_of [$inst getBBox]]]
  }
}
set widest 0
set wide {}
set step $dbu
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  foreach {side from to level_at limit direction} [list \
      west $y0 $y1 $x0 [lindex $core 0] -1 \
      east $y0 $y1 $x1 [lindex $core 2] 1 \
      south $x0 $x1 $y0 [lindex $core 1] -1 \
      north $x0 $x1 $y1 [lindex $core 3] 1] {
    set vertical [expr {$side in {west east}}]
    set candidates {}
    foreach object $objects {
      lassign $object name box
      if {$name eq [$macro getName]} continue
      lassign $box bx0 by0 bx1 by1
      if {$vertical} {
        set low $by0; set high $by1
        set gap [expr {$direction > 0 ? $bx0 - $level_at : $level_at - $bx1}]
      } else {
        set low $bx0; set high $bx1
        set gap [expr {$direction > 0 ? $by0 - $level_at : $level_at - $by1}]
      }
      if {$gap < 0 || $high <= $from || $low >= $to} continue
      lappend candidates [list $gap $low $high]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set open [expr {abs($limit - $level_at)}]
    set side_widest 0
    for {set at [expr {$from + $step / 2}]} {$at < $to} {incr at $step} {
      set gap $open
      foreach candidate $candidates {
        lassign $candidate distance low high
        if {$at >= $low && $at <= $high} {
          set gap $distance
          break
        }
      }
      set side_widest [expr {max($side_widest, $gap)}]
    }
    set widest [expr {max($widest, $side_widest)}]
    if {$side_widest > 10 * $dbu} {
      lappend wide [format "%s %s %.2f um" [$macro getName] $side [um $side_widest]]
    }
  }
}
judge [expr {[llength $wide] == 0}] floorplan-channels-$level \
  [format "widest strip without rows beside %d macros %.2f um (at most 10 um), %d sides wider %s" \
    [llength $macros] [um $widest] [llength $wide] [lrange $wide 0 7]]

# bumps: the M9 pins of the supply nets
# A pad is drawn as fingers of one net side by side, so pins of a net that
# share their rows and lie at most 1.5 um apart are joined into one pad.
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set pads {}
set pad_fingers {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} continue
  set fingers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend fingers [box_of $box]
      }
    }
  }
  set pad {}
  foreach finger [lsort -integer -index 1 [lsort -integer -index 0 $fingers]] {
    lassign $finger x0 y0 x1 y1
    if {$pad ne {} && [lindex $pad 1] == $y0 && [lindex $pad 3] == $y1 && $x0 - [lindex $pad 2] <= 1.5 * $dbu} {
      lset pad 2 [expr {max([lindex $pad 2], $x1)}]
    } else {
      if {$pad ne {}} {
        lappend pads [list $net_name {*}$pad]
      }
      set pad $finger
    }
    lappend pad_fingers [list $net_name [llength $pads] {*}$finger]
  }
  if {$pad ne {}} {
    lappend pads [list $net_name {*}$pad]
  }
}
if {[llength $pads] == 0} {
  unreadable floorplan-bumps-$level "no M9 pin on VDD or VSS"
  finish
}

# pitch and checkerboard
# The array's origin is the offset that most pad centres share.
set pitch [expr {50 * $dbu}]
set offsets [dict create]
foreach pad $pads {
  lassign $pad net x0 y0 x1 y1
  dict incr offsets [list [expr {($x0 + $x1) / 2 % $pitch}] [expr {($y0 + $y1) / 2 % $pitch}]]
}
lassign [lindex [lsort -integer -decreasing -stride 2 -index 1 $offsets] 0] origin_x origin_y
set off_array {}
set same_net {}
set sites [dict create]
set closest {}
foreach pad $pads {
  lassign $pad net x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2 - $origin_x}]
  set y [expr {($y0 + $y1) / 2 - $origin_y}]
  if {$x % $pitch || $y % $pitch} {
    lappend off_array "$net ([um [expr {$x + $origin_x}]] [um [expr {$y + $origin_y}]])"
    continue
  }
  dict set sites [list [expr {$x / $pitch}] [expr {$y / $pitch}]] $net
}
dict for {site net} $sites {
  lassign $site column row
  foreach {dx dy} {1 0 0 1} {
    set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
    if {[dict exists $sites $neighbour] && [dict get $sites $neighbour] eq $net} {
      lappend same_net "$site $neighbour"
    }
  }
}
set doubled [expr {[llength $pads] - [llength $off_array] - [dict size $sites]}]
judge [expr {[llength $off_array] == 0 && $doubled == 0 && [llength $same_net] == 0}] \
  floorplan-bump_pitch-$level \
  "[llength $pads] pads, [llength $off_array] off the 50 um array, $doubled on a taken site, [llength $same_net] neighbours of one net [lrange $off_array 0 2] [lrange $same_net 0 2]"

# keep-out: the 60 um square at the northeast corner of the die
set keepout [list [expr {$die_x1 - 60 * $dbu}] [expr {$die_y1 - 60 * $dbu}] $die_x1 $die_y1]
set over {}
foreach pad $pads {
  lassign $pad net x0 y0 x1 y1
  if {$x1 > [lindex $keepout 0] && $y1 > [lindex $keepout 1]} {
    lappend over "$net ([um $x0] [um $y0])"
  }
}
judge [expr {[llength $over] == 0}] floorplan-keepout_bumps-$level \
  "[llength $over] of [llength $pads] pads over the 60 um square at the northeast corner [lrange $over 0 3]"

# every pad over an M8 strap of its net, joined by a V8 array
set loose {}
set landed {}
foreach pad $pads {
  lassign $pad net x0 y0 x1 y1
  set arrays 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [cut_layer $sbox] eq "V8"
          && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
        incr arrays
      }
    }
  }
  lappend landed $arrays
  if {$arrays == 0} {
    lappend loose "$net ([um $x0] [um $y0])"
  }
}
judge [expr {[llength $loose] == 0}] floorplan-bump_straps-$level \
  "[llength $loose] of [llength $pads] pads without a V8 array onto an M8 strap of their net, [tcl::mathfunc::min {*}$landed] at the fewest [lrange $loose 0 3]"

# sources given to sign-off: each on a pad finger of its net, and each pad fed
set stray {}
set fed [dict create]
set count 0
dict for {net points} $sources {
  foreach point $points {
    lassign $point layer x y
    incr count
    set found ""
    foreach finger $pad_fingers {
      if {[lindex $finger 0] eq $net && $layer eq "M9" && [inside $x $y [lrange $finger 2 5]]} {
        set found [lindex $finger 1]
        break
      }
    }
    if {$found eq ""} {
      lappend stray "$net ($layer [um $x] [um $y])"
    } else {
      dict set fed $found 1
    }
  }
}
judge [expr {[llength $stray] == 0 && [dict size $fed] == [llength $pads]}] floorplan-sources-$level \
  "$count points in $sources_file, [llength $stray] off a pad finger of their net, [expr {[llength $pads] - [dict size $fed]}] of [llength $pads] pads without one [lrange $stray 0 3]"

finish
