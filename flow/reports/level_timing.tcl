source flow/checks/verdict.tcl
need_env {LEVEL MODE CORNER NETLIST SPEF}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
need_file $::env(NETLIST)
need_file $::env(SPEF)
need_file constraints/$level/$mode.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# the level alone, a tile by its own views of the same corner
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
  }
}
if {$level eq "ufd_pool"} {
  need_env TILE_VIEWS
  need_file $::env(TILE_VIEWS)/ufd_tile_$corner.lib
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty $::env(TILE_VIEWS)/ufd_tile_$corner.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

set kind [expr {[info exists ::env(KIND)] ? $::env(KIND) : "hold"}]
set limit [dict get {setup max hold min} $kind]
set worst [worst_slack -$limit]
if {![string is double -strict $worst]} {
  unreadable level_timing-$kind-$mode-$level "no $kind slack was found"
  finish
}
report_checks -path_delay $limit -group_path_count 5 -digits 1

# forwarded scan clock and the phases in shift, from the core_clk pin
if {$level eq "ufd_pool" && $mode eq "shift"} {
  report_arrival [get_ports scan_clk]
  for {set phase 0} {$phase < 4} {incr phase} {
    report_arrival [get_pins u_test_control.u_phase_$phase/Y]
    puts [format "shift_ph%d mean arrival at its registers %.1f ps" $phase [mean_clock_arrival shift_ph$phase]]
  }
}

judge [expr {$worst >= 0}] level_timing-$kind-$mode-$level \
  [format "%s at %s, worst %.1f ps, total %.1f ps, %d of %d endpoints below zero" \
    $kind $corner $worst [total_negative_slack -$limit] [sta::endpoint_violation_count $limit] [sta::endpoint_count]]
finish
