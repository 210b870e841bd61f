# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test_mode and scan_en stay free here, so that the flow repairs the shift
# paths too, at the tighter core period
set port_clock core_clk
set link_budget 626
source [file join [file dirname [info script]] common.tcl]

# test_mode is static within every mode, and each sign-off mode holds it by
# case analysis. Here it is free, and its only loads are the AND gates at the
# chain ends, so its link budget would be timed through them into the scan
# outputs as a path from pin to pin that never switches in operation.
set_false_path -from [get_ports test_mode]
