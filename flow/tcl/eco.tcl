source flow/tcl/load.tcl

# The tile's ECO starts from its detailed route, the top's from its grid
# stage.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
read_db $build/$eco_source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# parasitics extracted by eco_extract.tcl
foreach corner_name $corners {
  read_spef -corner $corner_name $build/eco_routed.spef
}
report_stage eco-routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A level without edits of its own that meets timing and its limits on the
# extracted wires is written unchanged: a repair for margin alone reroutes
# nets, and rerouted wires come too close to held ones at corners (the
# rebuilt tile's ECO moved 3 cells for hold margin and left 7 corner-spacing
# markers, run 2026-12-25-ufd_pool-rebuild).
if {[info exists ::env(ECO_STEPS)] && $::env(ECO_STEPS) eq "" &&
    [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  write_db $build/eco.odb
  puts "eco: the level meets timing on its extracted wires, nothing to repair"
  exit
}

# cells and connections before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# the level's own edits, timed on the extracted wires
global_route -start_incremental
foreach step [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : {}}] {
  source $step
}

# repair
# Slew and capacitance are repaired with a margin, because the new buffers are
# timed on estimated wires until the router has placed them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
source flow/tcl/hold_cells.tcl
repair_timing -hold -hold_margin 10

# new, resized and moved cells (a step lists the cells that it moved in
# ::eco_moved)
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
foreach name [expr {[info exists ::eco_moved] ? $::eco_moved : {}}] {
  dict set changed $name [$block findInst $name]
}
puts "eco: [dict size $changed] new or resized cells"

# Only the changed cells may move, so every other placed cell is locked for
# the legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to reroute
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    dict set touched $name $net
  }
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to reroute"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
global_connect

# nets whose M1 wiring crosses a changed cell are routed again as well, so
# that the new cells' pins keep their access
set bin 5000
set boxes {}
foreach inst [dict values $changed] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend boxes $x,$y $corners
    }
  }
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $itr begin $wire
  while {!$hit && [$itr getNextPath $path]} {
    while {!$hit && [$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ne "M1"} continue
      set key [expr {[$shape xMin] / $bin}],[expr {[$shape yMin] / $bin}]
      if {![dict exists $boxes $key]} continue
      foreach corners [dict get $boxes $key] {
        lassign $corners x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    dict set touched [$net getName] $net
    incr crossing
  }
}
puts "eco: $crossing more nets routed again, their M1 wiring crossing a changed cell"

# routed by eco_route.tcl in sessions of its own
if {[dict size $touched] == 0} {
  write_db $build/eco.odb
  puts "eco: nothing to route"
} else {
  write_db $build/eco_placed.odb
}
