source flow/tcl/load.tcl

# one round of the ECO's detailed route
# detailed_route on a routed database assigns tracks to every net's guides
# again: on the routed top it climbed past 1.3 million violations at 38 GB
# (run 2026-12-24-ufd_pool-eco). Every net that still has its wire is
# therefore handed to the router as special wiring, which it reads as fixed
# shapes and never routes, so that only the nets without a wire are routed.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set round $::env(ECO_ROUND)

# nets that the last round's markers named
if {[file exists $build/eco_again.txt]} {
  set channel [open $build/eco_again.txt]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
}

# held wiring
# The wire is detached meanwhile, since the router drops the wire of every
# special net, and the guides are put aside, since it stops on a special net
# that has guides (DRT-0218).
set held {}
set routed {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend routed [$net getName]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $guides]
}
puts "eco route $round: [llength $routed] nets to route, [dict size $held] held"
foreach file {eco_routed.txt eco_unchecked.txt} {
  set channel [open $build/$file a]
  puts $channel [join $routed \n]
  close $channel
}

# The router rewrites the access points of the pins that it routes and
# crashes on the stale ones of held pins (signal 11 in
# dbITerm::setAccessPoint), so every access point is removed first.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# keep-out boxes
# The router misses most corner-spacing and end-of-line markers against held
# wiring, so each marker box that the last check found is drawn as an
# obstruction on its layer for the round and removed afterwards. The rerouted
# net then keeps its spacing from the box instead of landing on it again.
set keepouts {}
if {[file exists $build/eco_keepout.txt]} {
  set channel [open $build/eco_keepout.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line layer x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $channel
}
puts "eco route $round: [llength $keepouts] keep-out boxes"

# The first round stops after four iterations, where the markers on held
# nets no longer fall. Later rounds route few nets and run up to 20
# iterations, so that the router's later iterations can move a net off a
# power strap (the second round of the top's trial was clean after 6), while
# a marker that only a held net can clear goes to the next round. The log
# file is not flushed when the router stops, so tee keeps the round's
# messages for the pins without access.
set iterations [expr {$round == 1 ? {-droute_end_iter 4} : {-droute_end_iter 20}}]
set route_log $build/eco_route_$round.drt.log
set failed [catch {
  tee -file $route_log [list detailed_route \
    -output_drc $build/eco_drc.rpt \
    {*}$iterations \
    -verbose 1]
} message]

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# wiring given back
dict for {name entry} $held {
  lassign $entry net wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer corners congested jumper term
    set box [odb::Rect]
    $box init {*}$corners
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
}

# nets for the next round
# Every net that a marker names is routed again, and after a stop on a pin
# without access (DRT-1231) every net with a wire within 1 um of its cell.
set again {}
if {$failed} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set cells [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text]
  if {![llength $cells]} {
    error "eco route $round: detailed route stopped: $message"
  }
  foreach {match name} $cells {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - 1000}]
    set y0 [expr {[$box yMin] - 1000}]
    set x1 [expr {[$box xMax] + 1000}]
    set y1 [expr {[$box yMax] + 1000}]
    dict for {held_name entry} $held {
      set wire [lindex $entry 1]
      $itr begin $wire
      set near 0
      while {!$near && [$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        dict set again $held_name [lindex $entry 0]
      }
    }
  }
  set markers -1
} else {
  # A marker against an obstruction is left to the rule check while keep-out
  # boxes are drawn, since the router reads the boxes as real shapes and a
  # box can lie on the rerouted net's own pin.
  set channel [open $build/eco_drc.rpt]
  set text [read $channel]
  close $channel
  set markers 0
  foreach {match sources} [regexp -all -inline {violation type: [^\n]+\n\s*srcs:([^\n]*)} $text] {
    if {[llength $keepouts] && [string match *obstruction:* $sources]} continue
    incr markers
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set again $name $net
      }
    }
  }
}

# strips for the rule check
# Each 10 um band of rows is cut into runs of 10 um bins that hold wiring of a
# net routed since the last check, at most 60 um long.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin [expr {10 * $dbu}]
set columns [expr {([$die xMax] - [$die xMin] + $bin - 1) / $bin}]
set occupied [dict create]
set channel [open $build/eco_unchecked.txt]
set unchecked [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
foreach name $unchecked {
  set net [$block findNet $name]
  if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set row [expr {([$shape yMin] - [$die yMin]) / $bin}]} {$row <= ([$shape yMax] - [$die yMin]) / $bin} {incr row} {
        for {set column [expr {([$shape xMin] - [$die xMin]) / $bin}]} {$column <= ([$shape xMax] - [$die xMin]) / $bin} {incr column} {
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
set channel [open $build/eco_strips.txt w]
puts -nonewline $channel [join $strips \n]
close $channel

# The nets for the next round lose their wire there, since the rule check
# after a clean round names nets without writing a database.
set channel [open $build/eco_again.txt w]
puts -nonewline $channel [join [dict keys $again] \n]
close $channel
write_db $build/eco_round.odb
puts "eco route $round: $markers markers, [dict size $again] nets to route again, [llength $strips] strips to check"
