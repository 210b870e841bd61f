# nets of the clock path with several loads, all of them cells of the path
# The tree stage's split hangs the copies of a leaf buffer on the net above,
# and one such net of the dispatcher's taken clock reached six BUFx24 inputs
# over 155 um from one BUFx12, three of them 150 um away at 345 to 350 ps at
# SS on the rebuilt top's global route (run 2026-12-27-ufd_pool-route). Each
# group of loads over 50 um from the driver gets a clock buffer at its centre
# and a chain back towards the driver, at most 50 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_slew_limit [expr {[info exists ::eco_net_slew_limit] ? $::eco_net_slew_limit : 150.0}]
set spacing [expr {50.0 * $dbu}]
set group_radius [expr {30.0 * $dbu}]
set net_buffers 0
set net_count 0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# blocks, memories and the keep-out, with a buffer's clearance around them
set clearance [expr {round(1.5 * $dbu)}]
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the nearest place, in rings of 0.5 um, where a buffer stands clear of them
proc is_clear {x y width height} {
  global covered clearance
  foreach box $covered {
    lassign $box bx0 by0 bx1 by1
    if {!($x + $width <= $bx0 - $clearance || $x >= $bx1 + $clearance
          || $y + $height <= $by0 - $clearance || $y >= $by1 + $clearance)} {
      return 0
    }
  }
  return 1
}
proc clear_point {x y master} {
  global dbu
  set width [$master getWidth]
  set height [$master getHeight]
  set step [expr {round(0.5 * $dbu)}]
  for {set ring 0} {$ring <= 160} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set dy [expr {$ring - abs($dx)}]
      foreach sign {1 -1} {
        set new_x [expr {$x + $dx * $step}]
        set new_y [expr {$y + $sign * $dy * $step}]
        if {[is_clear $new_x $new_y $width $height]} {
          return [list $new_x $new_y]
        }
      }
    }
  }
  error "eco clock tree nets: no free place within 80 um of ($x, $y)"
}

proc path_point {x0 y0 x1 y1 along} {
  set run_x [expr {abs($x1 - $x0)}]
  if {$along <= $run_x} {
    return [list [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}] $y0]
  }
  return [list $x1 [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x)}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads {}
  set cells_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        set cells_only 0
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2 || !$cells_only} continue
  set worst 0.0
  foreach load $loads {
    set slew [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $net_slew_limit} continue

  # groups of loads, the farthest from the driver first
  lassign [$driver getAvgXY] found x0 y0
  set by_distance {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend by_distance [list $load $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  set by_distance [lsort -real -decreasing -index 3 $by_distance]
  set groups {}
  while {[llength $by_distance]} {
    lassign [lindex $by_distance 0] first fx fy
    set group {}
    set rest {}
    foreach entry $by_distance {
      lassign $entry load x y
      if {abs($x - $fx) + abs($y - $fy) <= $group_radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set by_distance $rest
  }
  foreach group $groups {
    set gx [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set length [expr {abs($gx - $x0) + abs($gy - $y0)}]
    if {$length <= $spacing} continue
    set count [expr {int(ceil($length / $spacing))}]
    set pins [lmap entry $group {string cat [[[lindex $entry 0] getInst] getName] / [[[lindex $entry 0] getMTerm] getName]}]
    for {set k 0} {$k < $count} {incr k} {
      lassign [path_point $x0 $y0 $gx $gy [expr {$length * ($count - $k) / $count}]] x y
      lassign [clear_point $x $y $buffer_master] x y
      set prefix clock_tree_buffer_${net_count}_$k
      set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $prefix -net_name ${prefix}_net]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$buffer eq "NULL"} {
        error "eco clock tree nets: no buffer was inserted on [$net getName]"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      set pins [list [$buffer getName]/A]
      incr net_buffers
    }
    puts [format "eco clock tree nets: %s, %d of %d loads %.1f um away, slew up to %.1f ps, %d buffers" \
      [$net getName] [llength $group] [llength $loads] [expr {double($length) / $dbu}] $worst $count]
    incr net_count
  }
}
puts "eco clock tree nets: $net_buffers buffers on $net_count nets"
