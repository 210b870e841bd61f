# the top's global route stage, first part: its own steps ahead of global
# routing, the global route, and slew and setup repair on the routed wires
#
# The top's global route stage runs in two parts, each ending in a database
# (grt_setup.odb, then grt.odb), so that its hold repair can be run again
# without the two hours ahead of it. Its steps are those of route_global.tcl,
# which the tile keeps as it is; the second part is route_global_hold.tcl.
source flow/tcl/load.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the top's own steps ahead of global routing
foreach step $::env(GRT_STEPS) {
  source $step
}

# Clock pins over 60 ps at SS on the global-route wires, the worst first.
# Sign-off holds them to 60 ps at TT, where a wire-bound slew reads about
# the same.
proc report_clock_slews {stage} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [sta::find_pin $name] slew_max]
      if {[string is double -strict $slew] && $slew > 60.0} {
        lappend slews [list $name $slew]
      }
    }
  }
  puts "$stage: [llength $slews] clock pins over 60 ps at SS"
  foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
    puts [format "  %.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

# global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt
report_clock_slews grt

# repair on the routed wires
# Slew and capacitance are repaired with a margin of 20%, as on the tile,
# whose placement buffers read up to 354 ps at SS after extraction on its
# first routed run against the 320 ps limit (run 2026-12-23-ufd_tile-route-2).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_design.rpt
estimate_parasitics -global_routing
# The top's setup margin is 40 ps, since its worst paths lost 73 ps from
# global route to the extracted wires (runs 2026-12-23-ufd_pool-grt-3 and
# -route-3).
repair_timing -setup -setup_margin 40 -repair_tns 100
# The repair's cells are legalized, and the routes of the nets they moved are
# mended, so that the database holds a legal placement and its routes.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_setup.rpt

global_connect
write_db $build/grt_setup.odb

estimate_parasitics -global_routing
report_stage grt-setup
report_clock_slews grt-setup
