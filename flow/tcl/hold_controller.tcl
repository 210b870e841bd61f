# delay into the clock muxes' test side
# Each clock mux samples its select and opens its test gate on a shift phase,
# from registers on core_clk. The phase reaches those flops and gates through
# the divider and its buffers, about 0.3 ns after core_clk reaches the
# controller, so in shift these paths missed hold at SS by up to 286 ps (the
# first tree of this flow, and -267 ps in the whole sign-off of run
# 2026-12-23-ufd_pool-route-3). The flow SDC keeps core_clk and the phases
# apart and cannot repair them. Each input gets a chain of HB4 delay cells,
# about 90 ps each at SS, for its miss plus 40 ps, and one more on a test
# gate's enable, whose setup has over 700 ps to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains {
  {u_test_control.g_core_mux[0].u_mux.test_sample$_DFF_PN0_} D 4
  {u_test_control.g_core_mux[1].u_mux.test_sample$_DFF_PN0_} D 4
  {u_test_control.g_core_mux[2].u_mux.test_sample$_DFF_PN0_} D 3
  {u_test_control.g_core_mux[3].u_mux.test_sample$_DFF_PN0_} D 3
  {u_test_control.g_core_mux[4].u_mux.test_sample$_DFF_PN0_} D 3
  {u_test_control.u_fabric_mux.u_test_gate.u_icg} ENA 5
  {u_test_control.g_core_mux[0].u_mux.u_test_gate.u_icg} ENA 5
  {u_test_control.g_core_mux[1].u_mux.u_test_gate.u_icg} ENA 5
  {u_test_control.g_core_mux[2].u_mux.u_test_gate.u_icg} ENA 3
  {u_test_control.g_core_mux[3].u_mux.u_test_gate.u_icg} ENA 4
  {u_test_control.g_core_mux[4].u_mux.u_test_gate.u_icg} ENA 3
}
set delay_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
set added 0
foreach {name pin_name count} $chains {
  set pin [sta::find_pin $name/$pin_name]
  if {$pin eq "NULL"} {
    error "hold controller: no pin $name/$pin_name"
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm $pin_name]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set load [get_full_name $pin]
  set prefix hold_control_[string map {. _ / _ [ _ ] _ $ _ \\ {}} $name]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $load] -location $location \
      -buffer_name $prefix -net_name $prefix]
    set load [get_full_name $buffer]/A
    incr added
  }
}
set_dont_use $delay_cell
estimate_parasitics -placement
puts "hold controller: $added delay cells on [expr {[llength $chains] / 3}] inputs"
