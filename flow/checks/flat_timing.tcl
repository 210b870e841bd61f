source flow/checks/verdict.tcl
need_env {CORNER MODE}
set corner $::env(CORNER)
set mode $::env(MODE)
need_file constraints/ufd_pool/$mode.sdc
source flow/checks/flat_design.tcl

# clocks stay ideal until the netlists come with their trees
read_sdc constraints/ufd_pool/$mode.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
  append parasitics ", clocks propagated"
} else {
  append parasitics ", ideal clocks"
}
# The top's scan-enable paths end at the tiles' scan_en pins in its shift and
# capture constraints (scan enables, four core cycles), a pin that the flat
# netlist times through into each tile's scan flops. The same cycles are
# given through that pin here, from the same controller registers.
if {$mode in {shift capture}} {
  set flat_enables [get_cells -quiet {u_test_control.scan_enable[*}]
  set flat_enabled [get_pins -quiet {u_tile_*/scan_en}]
  if {[llength $flat_enables] == 0 || [llength $flat_enabled] != 8} {
    unreadable flat_timing-setup-$mode "[llength $flat_enables] scan-enable registers and [llength $flat_enabled] tile scan_en pins found, not 8"
    finish
  }
  set_multicycle_path -setup -start 4 -from $flat_enables -through $flat_enabled
  set_multicycle_path -hold -start 5 -from $flat_enables -through $flat_enabled
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the tiles' own registers must be in the timing graph, or the run is not flat
set tile_registers 0
foreach register [all_registers] {
  if {[string match u_tile_* [get_full_name $register]]} {
    incr tile_registers
  }
}
if {$tile_registers == 0} {
  puts "FAIL  setup: no register inside a tile is timed"
  exit 1
}

# setup at the slow corner, hold at the fast one, or KIND at either
set kind [expr {[info exists ::env(KIND)] ? $::env(KIND) : [dict get {slow setup fast hold} $corner]}]
set limit [dict get {setup max hold min} $kind]
set worst [worst_slack -$limit]
set total [total_negative_slack -$limit]
if {![string is double -strict $worst]} {
  unreadable flat_timing-$kind-$mode "no $kind slack was found"
  finish
}
report_checks -path_delay $limit -group_path_count 5 -digits 1
judge [expr {$worst >= 0}] flat_timing-$kind-$mode \
  [format "%s at %s, worst %.1f ps, total %.1f ps, %d of %d endpoints below zero, %d tile registers among the endpoints, parasitics %s" \
    $kind $corner $worst $total [sta::endpoint_violation_count $limit] [sta::endpoint_count] $tile_registers $parasitics]
finish
