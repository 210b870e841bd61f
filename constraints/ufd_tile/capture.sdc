# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# capture: test mode with the scan enable low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# each side of a link gets 550 ps after 76 ps of channel wire
set port_clock core_clk
set link_budget 626
source [file join [file dirname [info script]] common.tcl]
