source flow/tcl/load.tcl

# one detailed route of the ECO
# Every net that keeps its wire is routed as an ordinary net, so the router
# checks the new wires against it and may move it. Nets without a wire are
# routed from the guides of the ECO's incremental global route.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set try $::env(ECO_TRY)

set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  global itr path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $shapes]
}

proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# wiring before the route
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [wire_shapes $net]
  }
}

# wires to destroy
# After a route that ended with violations, every signal net is routed
# again from its guides. Otherwise the nets on pins that an earlier try left
# without access, and those that the last rule check named, lose their wire.
set whole [file exists $build/eco_whole]
set destroyed 0
if {$whole} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
} else {
  foreach name [concat [read_names $build/eco_access.txt] [read_names $build/eco_again.txt]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "eco route $try: [expr {$whole ? {every net} : {changed nets}}], $destroyed wires destroyed"

# The log file is not flushed when the router stops, so tee keeps the
# messages for the pins without access.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne "" ?
  [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)] : {}}]
set route_log $build/eco_route_$try.drt.log
set failed [catch {
  tee -file $route_log [list detailed_route -output_drc $build/eco_drc.rpt {*}$iterations -verbose 1]
} message]

# pins without access
# The router can stop on a pin of a net that the ECO did not touch
# (DRT-1231). That net loses its wire as well, and the next try runs in a
# new session, since the router keeps the pin access of one run for the next
# in the same session.
if {$failed} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$whole || ![llength $pins]} {
    error "eco route $try: detailed route stopped: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set separator [string last / $pin]
    set name [string range $pin 0 [expr {$separator - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route $try: no net found on pin $pin"
    }
    lappend nets [[$iterm getNet] getName]
  }
  set channel [open $build/eco_access.txt a]
  puts $channel [join [lsort -unique $nets] \n]
  close $channel
  puts "eco route $try: [llength [lsort -unique $nets]] nets on pins without access lose their wire in the next try"
  exit
}

set channel [open $build/eco_drc.rpt]
set violations [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel
if {$violations} {
  # kept for reading the markers on their wiring
  write_db $build/eco_violations_$try.odb
  if {$whole} {
    error "eco route $try: $violations violations after routing every net again, see $build/eco_drc.rpt"
  }
  close [open $build/eco_whole w]
  puts "eco route $try: $violations violations, every net is routed again in the next try"
  exit
}

# A clean route clears the retry files, so the next try starts from this
# result with only the nets that the rule check names.
file delete $build/eco_whole $build/eco_access.txt

# nets that the router changed, since the ECO's placed input
set changed [read_names $build/eco_changed.txt]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [wire_shapes $net]} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
set channel [open $build/eco_changed.txt w]
puts $channel [join $changed \n]
close $channel

# strips for the rule check
# Each 10 um band of rows is cut into runs of 10 um bins that hold wiring of
# a changed net, at most 60 um long.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin [expr {10 * $dbu}]
set columns [expr {([$die xMax] - [$die xMin] + $bin - 1) / $bin}]
set occupied [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    for {set row [expr {($y0 - [$die yMin]) / $bin}]} {$row <= ($y1 - [$die yMin]) / $bin} {incr row} {
      for {set column [expr {($x0 - [$die xMin]) / $bin}]} {$column <= ($x1 - [$die xMin]) / $bin} {incr column} {
        dict set occupied $row $column 1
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

write_db $build/eco_routed.odb
puts "eco route $try: no violations, [llength $changed] nets changed since the placed input, [llength $strips] strips to check"
