source flow/checks/verdict.tcl
need_env {LEVEL MODE ODB BUILD}
need_file $::env(ODB)
set level $::env(LEVEL)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  puts "FAIL  setup: MODE is func or shift, not $mode"
  exit 1
}
need_file signoff/$level.limits.toml
set ::env(CORNER) typical
source flow/tcl/load.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
source $platform/setRC.tcl

# running clocks of the mode
# The mode SDCs are not read here, because with their case analysis this
# OpenROAD build crashes in its power analysis, and with their generated
# clocks it returns NaN. The clocks that run in each mode are declared
# directly instead, the shift phases on the divider's phase cells.
if {$level eq "ufd_tile"} {
  set period [dict get {func 1176 shift 4704} $mode]
  create_clock -name clk -period $period [get_ports clk]
  set activity_clock clk
} elseif {$mode eq "func"} {
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  create_clock -name ahb_clk -period 2000 [get_ports ahb_hclk]
  set activity_clock core_clk
} else {
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  for {set phase 0} {$phase < 4} {incr phase} {
    set rise [expr {$phase * 1176}]
    create_clock -name shift_ph$phase -period 4704 -waveform [list $rise [expr {$rise + 2352}]] \
      [get_pins u_test_control.u_phase_$phase/Y]
  }
  set activity_clock shift_ph0
}

# M8 and M9 carry no resistance in the platform, so they take the
# extraction rules' figures, or the solver stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the level's share of the 3% drop at 1.25 times the workload, and the
# memories' estimates, from the locked limits
set share ""
set macro_mw [dict create]
set handle [open signoff/$level.limits.toml]
set table ""
foreach line [split [read $handle] "\n"] {
  regexp {^\[(.*)\]} $line -> table
  if {[regexp {^ir_drop_pct\s*=\s*([\d.]+)} $line -> value]} {
    set share $value
  }
  if {$table eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([\d.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $handle
if {$share eq ""} {
  puts "FAIL  setup: signoff/$level.limits.toml gives no ir_drop_pct"
  exit 1
}
set scale 1.25
set limit [expr {$scale * $share}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$::env(BUILD)/checks"}]

# activity
# The workload's activity file is used when ACTIVITY names one, and the drop
# that it gives is scaled by 1.25, since a static solution is linear in the
# currents. Otherwise a fixed toggle rate, raised by 1.25, stands in: 0.2 a
# core cycle in func, and 0.5 a shift cycle in shift, where about half the
# flops change on every shift edge.
if {[info exists ::env(ACTIVITY)]} {
  need_file $::env(ACTIVITY)
  set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : ""}]
  if {[string match *.saif $::env(ACTIVITY)]} {
    read_saif -scope $scope $::env(ACTIVITY)
  } else {
    read_vcd -scope $scope $::env(ACTIVITY)
  }

  # annotated pins
  # In func the file must come from a simulation of this database's own
  # netlist, so that it gives at least 95% of the pins, clock pins included.
  # Below that the power rests on OpenSTA's propagation rather than on the
  # workload, and a wrong scope or an older netlist shows up here.
  utl::teeStringBegin
  report_activity_annotation
  set said [utl::teeStringEnd]
  set annotated 0
  set unannotated 0
  foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $said] {
    if {$source in {saif vcd}} {
      incr annotated $count
    } elseif {$source eq "unannotated"} {
      incr unannotated $count
    }
  }
  set pins [expr {$annotated + $unannotated}]
  set coverage [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
  set counts [format "%d of %d pins annotated (%.1f%%) from %s, scope %s" \
    $annotated $pins $coverage $::env(ACTIVITY) $scope]
  if {$mode ne "func"} {
    puts "note  ir-$mode-activity-$level: $counts"
  } elseif {$coverage >= 95.0} {
    judge 1 ir-func-activity-$level "$counts (at least 95%)"
  } else {
    unreadable ir-func-activity-$level "$counts, under 95%, so no drop is judged"
    finish
  }
  set activity "$::env(ACTIVITY), drop times $scale"
  set drop_scale $scale
  set macro_scale 1.0
} else {
  set rate [dict get {func 0.2 shift 0.5} $mode]
  set_power_activity -global -activity [expr {$scale * $rate}] -clock [get_clocks $activity_clock]
  set activity [format "fixed toggle rate %.3g a %s cycle (%g times %g)" [expr {$scale * $rate}] $activity_clock $scale $rate]
  set drop_scale 1.0
  set macro_scale $scale
}

# cell power without the memories' own Liberty figures, then the memories'
# estimates and each tile's own run
set powers [sta::design_power [sta::cmd_scene]]
set total [expr {[lindex $powers 3] - [lindex $powers 19]}]
if {![string is double -strict $total] || $total != $total || $total <= 0} {
  unreadable ir-$mode-$level "no cell power: $powers"
  finish
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {$macro_scale * [dict get $macro_mw $master] * 1e-3}]
  } elseif {$master eq "ufd_tile"} {
    set tile_file $checks/ir-ufd_tile-$mode.power
    need_file $tile_file
    set handle [open $tile_file]
    set power [string trim [read $handle]]
    close $handle
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
file mkdir $checks
if {$level eq "ufd_tile"} {
  set handle [open $checks/ir-ufd_tile-$mode.power w]
  puts $handle $total
  close $handle
}

# feed points: the bump pads at the top, the top's strap landings on the tile
set tile_sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/ufd_tile.sources.toml"}]
need_file $tile_sources
set supply 0.7
foreach net {VDD VSS} {
  set sources $checks/ir-$level-$mode-$net.vsrc
  set handle [open $sources w]
  set count 0
  if {$level eq "ufd_pool"} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      puts $handle [format "%.3f,%.3f,%.3f,%g" [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}] [expr {[$box getDX] / 1000.0}] $supply]
      incr count
    }
  } else {
    set in_net 0
    set source_file [open $tile_sources]
    foreach line [split [read $source_file] "\n"] {
      if {[regexp {^(\w+) = \[} $line -> name]} {
        set in_net [expr {$name eq $net}]
      } elseif {$in_net && [regexp {\["M6", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
        puts $handle [format "%s,%s,1.0,%g" $x $y $supply]
        incr count
      }
    }
    close $source_file
  }
  close $handle
  if {$count == 0} {
    unreadable ir-$mode-$net-$level "no feed point for $net"
    continue
  }

  utl::teeStringBegin
  set failed_run [catch {analyze_power_grid -net $net -vsrc $sources \
    -voltage_file $checks/ir-$level-$mode-$net.csv} message]
  set said [utl::teeStringEnd]
  if {$failed_run || ![regexp {Worstcase IR drop:\s*([\d.eE+-]+) V} $said -> drop]
      || ![regexp {Total power\s*:\s*([\d.eE+-]+) W} $said -> solved_power]} {
    unreadable ir-$mode-$net-$level "analyze_power_grid gave no drop: $message"
    continue
  }
  # drop maps
  # Under the GUI the solution is also written as a heat map on each layer
  # of MAP_LAYERS, in bins of MAP_BIN microns, unscaled.
  if {[gui::enabled] && [info exists ::env(MAP_LAYERS)]} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop GridX $::env(MAP_BIN)
    gui::set_heatmap IRDrop GridY $::env(MAP_BIN)
    foreach layer $::env(MAP_LAYERS) {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $checks/ir-$level-$mode-$net-$layer.map.csv
    }
  }

  set drop [expr {$drop_scale * $drop}]
  set percent [expr {100.0 * $drop / $supply}]
  judge [expr {$percent < $limit}] ir-$mode-$net-$level \
    [format "%.2f%% (%.1f mV) at %.1f mW from %d feed points, %s (under %.2f%%, the level's %g%% share at 1x times %g)" \
      $percent [expr {1e3 * $drop}] [expr {1e3 * $solved_power}] $count $activity $limit $share $scale]
}
finish
