# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test pins at their functional values; shift and capture time the scan paths
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# every port is registered at both ends of its link, so each side gets 550 ps
# of the cycle after 76 ps of channel wire, and the outside holds 626 ps
set port_clock core_clk
set link_budget 626
source [file join [file dirname [info script]] common.tcl]
