# the top's global route stage, second part: hold repair on the routed wires
# of the first part (route_global_setup.tcl), the top's own repair steps, and
# the database for detailed routing
source flow/tcl/load.tcl

read_db $build/grt_setup.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc stage_time {step} {
  puts "stage time: $step done at [clock format [clock seconds] -format %H:%M:%S]"
}

# the first part's routes, read back from its database
estimate_parasitics -global_routing
report_stage grt-setup-read
stage_time "read"

# hold repair
# Every net keeps the parasitics of its global route, written out and read
# back, and only the nets that the repair makes or changes are estimated
# from placement. Repaired on the global route's estimate, every hold buffer
# routed its nets again and legalized the placement: the repair of 4,340
# endpoints had not ended after 3 h 4 min (run 2026-12-26-ufd_pool-grt).
# With the hold margin of 15 ps it keeps the top's 15 ps.
# With the chains in clock-leaf order the top's hold buffers take about 4% of
# its cell area after the tree, so its hold margin is raised from 5 to 15 ps
# for the misses of 10 to 20 ps at SS and after extraction that an earlier
# layout's sign-off found (runs 2026-12-24-ufd_pool-grt and
# 2026-12-23-ufd_pool-route-3).
source flow/tcl/hold_cells.tcl
# A net named as an instance, as the tree's balance and delay buffers name
# their output nets, reads back from SPEF without its nodes (STA-1652: 266
# nets on the tree stage's database, the clock nets among them), so such a
# net takes a suffix first.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
}
puts "hold repair: $renamed nets renamed"
set spef $build/grt_setup.spef
file delete {*}[glob -nocomplain $build/grt_setup*.spef]
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
report_stage grt-setup-spef
# The repair runs inside an incremental global route, which takes in the nets
# that it makes and routes only the changed nets when it ends. Every net
# routed again after the repair, from scratch, lost the setup repair's work
# (setup -138 to -520 ps, run 2026-12-27-ufd_pool-grt), and an incremental
# route begun only after the repair stopped with a segmentation fault in the
# global router, whose net list lacked the new nets (a trial on the tree
# stage's database).
global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
stage_time "hold repair"
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_hold.rpt
estimate_parasitics -global_routing
report_stage grt-hold
stage_time "hold cells routed"

# the top's own repair steps on the routed wires
foreach step $::env(GRT_REPAIR_STEPS) {
  source $step
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt
stage_time "incremental route"

# ASAP7's technology LEF has no antenna rules, so this must find nothing
check_antennas -report_file $build/grt_antennas.rpt

global_connect
write_db $build/grt.odb

# reports
estimate_parasitics -global_routing
report_stage grt-repaired
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
