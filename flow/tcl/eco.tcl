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

# extracted parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/eco_routed.spef
}
report_stage eco-routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
foreach step [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : {}}] {
  source $step
}

# repair
# Slew and capacitance are repaired with a margin, because the new buffers are
# timed on estimated wires until the router has placed them.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
source flow/tcl/hold_cells.tcl
repair_timing -hold -hold_margin 10

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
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
# Nets with a marker in the detailed router's last report are routed again.
set marked 0
if {[file exists $build/route_drc.rpt]} {
  set channel [open $build/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $name $net
      incr marked
    }
  }
  close $channel
}
puts "eco: [dict size $touched] nets to reroute, $marked of them with a router marker"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
global_connect

# detailed route
# The router can stop on a pin that has lost its access points (DRT-1231),
# also on a net that the repair did not touch. The wires of the nets around
# that cell are then destroyed, and the route runs again on their guides. The
# log file is not flushed when the router stops, so tee keeps each attempt's
# messages.
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/eco_route_$attempt.log
  if {![catch {
    tee -file $route_log {
      detailed_route \
        -output_drc $build/eco_drc.rpt \
        -output_maze $build/eco_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    }
  } message]} {
    break
  }
  puts "eco: detailed route attempt $attempt stopped: $message"
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set blocked {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set margin 2000
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
          [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach other_iterm [$inst getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set blocked [$net getName] $net
        }
      }
    }
  }
  if {$attempt >= 4 || [dict size $blocked] == 0} {
    error "eco: detailed route failed: $message"
  }
  dict for {name net} $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [dict size $blocked] nets destroyed"
}
check_antennas -report_file $build/eco_antennas.rpt

write_db $build/eco.odb

# timing on the repaired cells, with the new nets estimated
report_stage eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
