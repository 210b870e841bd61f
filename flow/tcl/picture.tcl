set level $::env(LEVEL)
# PICTURE_SOURCE names an earlier stage's database, such as grt
set source [expr {[info exists ::env(PICTURE_SOURCE)] ? $::env(PICTURE_SOURCE) : "final"}]
read_db $::env(BUILD)/$level/$source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by instance name, the first pattern that matches
set units [dict get {
  ufd_pool {
    u_dispatcher.u_tournament.* u_tournament
    u_dispatcher.* u_dispatcher
    u_loader.* u_loader
    u_ingress.* u_ingress
    u_ring.* u_ring
    u_context_store.* u_context_store
    u_result.* u_result
    u_frame_unit.* u_frame_unit
    u_regs.* u_regs
    u_counters.* u_counters
    u_test_control.* u_test_control
    u_reset_sync.* u_test_control
    g_tile* g_tile.u_link
  }
  ufd_tile {
    u_link.* u_link
    u_control.* u_control
    u_growth.* u_growth
    u_vertex.* u_vertex
    u_scan.* u_scan
    u_union.* u_union
    u_peel.* u_peel
  }
} $level]

proc unit_of_name {name} {
  foreach {pattern unit} $::units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# named registers, cells and memories
set queue {}
set logic {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && ![string match BLOCK* $type]} {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  if {$unit ne ""} {
    set unit_of($inst) $unit
    lappend queue $inst
  }
  if {$type eq "CORE"} {
    lappend logic $inst
  }
}
set named [llength $queue]

# Synthesis flattens the hierarchy and keeps names only on registers and a
# few cells, so every other cell takes the unit of the nearest register or
# memory that it feeds, and a cell that feeds none that of the nearest one
# that feeds it. Clock pins, supply nets and nets of more than 32 pins
# (reset, scan enable) are not followed.
proc spread {direction} {
  global queue unit_of
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
      if {($direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[info exists unit_of($next)] || [[$next getMaster] getType] ne "CORE"} {
          continue
        }
        if {$direction eq "back" ? [$other isOutputSignal] : [$other isInputSignal]} {
          set unit_of($next) $unit_of($inst)
          lappend queue $next
        }
      }
    }
  }
}
spread back
spread forward

# cells
# Buffers, hold cells and the clock tree, which the flow inserted, are drawn
# apart from the units' own cells.
set output [open $::env(PICTURE).txt w]
puts $output "design $level [microns [$block getDieArea]]"
array set count {}
foreach inst $logic {
  set name [$inst getName]
  if {[info exists unit_of($inst)] && ([regexp {^_[0-9]+_$} $name] || [unit_of_name $name] ne "")} {
    set unit $unit_of($inst)
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set unit other
  } else {
    set unit flow
  }
  incr count($unit)
  puts $output "cell $unit [microns [$inst getBBox]]"
}
foreach unit [lsort [array names count]] {
  puts [format "picture: %-16s %6d cells" $unit $count($unit)]
}
puts "picture: $named named cells and memories, [llength $queue] with a unit"

# tiles, memories and their pins
foreach inst [$block getInsts] {
  if {![string match BLOCK* [[$inst getMaster] getType]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set kind [expr {$master eq "ufd_tile" ? "tile" : "memory"}]
  set unit [unit_of_name [$inst getName]]
  puts $output "$kind [$inst getName] $master [expr {$unit eq "" ? "-" : $unit}] [microns [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      puts $output "pin [microns [$iterm getBBox]]"
    }
  }
}

# ports and bump sites
# The top's supply pins on M9 are its bumps. The tile's supply pins are its
# M6 straps and are not drawn.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$net getSigType] ni {POWER GROUND}} {
        puts $output "port [microns $box]"
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        puts $output "bump [$net getName] [microns $box]"
      }
    }
  }
}

# keep-outs and channels
set keepouts {}
foreach obstruction [$block getObstructions] {
  set area [microns [$obstruction getBBox]]
  if {$area ni $keepouts} {
    lappend keepouts $area
    puts $output "keepout $area"
  }
}
foreach blockage [$block getBlockages] {
  set area [microns [$blockage getBBox]]
  if {$area ni $keepouts} {
    puts $output "channel $area"
  }
}
close $output
