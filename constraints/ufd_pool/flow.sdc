source [file join [file dirname [info script]] clocks.tcl]

# forwarded scan clock
create_generated_clock -name scan_clk -source [get_pins u_test_control.u_phase_0/Y] -divide_by 1 [get_ports scan_clk]
set_clock_uncertainty -setup 141.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode and scan_en stay free, so that both clocks of every mux reach
# their registers and the flow repairs the shift paths with the functional ones
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] enables.tcl]
source [file join [file dirname [info script]] scan.tcl]

# test_mode is static within every mode, and each sign-off mode holds it by
# case analysis; its shift-mode budget would otherwise be timed into the
# reset bypass and the core registers against core_clk, which never happens
set_false_path -from [get_ports test_mode]

# The fabric registers run on ahb_clk or on shift_ph0 behind their clock mux,
# never on both at once. With test_mode free the flow would otherwise time
# every fabric path from one to the other; sign-off's modes cut the unused
# branch by case analysis instead.
set_clock_groups -logically_exclusive -group [get_clocks ahb_clk] -group [get_clocks shift_ph0]

# The core registers and the tiles run on core_clk or on their shift phase
# behind a clock mux, never on both at once, so the flow would otherwise time
# core_clk launches into phase captures with the shift uncertainty. The few
# real crossings between the two, in the test controller and the scan enable
# stages, are timed by the shift mode's sign-off.
set_clock_groups -logically_exclusive -group [get_clocks core_clk] \
  -group [get_clocks {shift_ph0 shift_ph1 shift_ph2 shift_ph3}]

# The chains shift only in shift mode, where every register and tile on a
# chain runs on its shift phase. The core and fabric clocks reach them only
# while the scan enables are low and test_mode holds scan_out low, so the
# scan ports are not timed against those clocks here. Sign-off's modes set
# the clock muxes by case analysis instead.
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks {core_clk ahb_clk}]
set_false_path -from [get_clocks {core_clk ahb_clk}] -to [get_ports {scan_out[*]}]

# The scan enables stay low outside test mode and change in test mode only at
# controller steps at least four core cycles from any rising edge of the
# clock they enable, which the controller's assertions check in every bench
# run. Their hold against a single core_clk edge at the scan flops' SE pins
# and the clock gates' test enables, where the tree's latency stands against
# the controller's early register, is therefore not repaired here. The shift
# and capture sign-off modes time them against their phases.
set_false_path -hold -from [get_cells {u_test_control.scan_enable[*}]

