# shift clock, the pair's phase of the divided core clock
create_clock -name shift_clk -period 4704 [get_ports clk]
set_clock_uncertainty -setup 141.2 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# test mode held; scan_en stays free so that both the scan and the functional
# paths are timed at the shift rate
set_case_analysis 1 [get_ports test_mode]

# neighbouring pairs shift one core period apart, so a link between the top on
# shift_ph0 and a tile on another phase still has one core period; the tile side
# keeps its 550 ps of it and the outside holds the rest of the shift period
set port_clock shift_clk
set link_budget 4154
source [file join [file dirname [info script]] common.tcl]

# scan enable
# The top changes a pair's scan enable only while the pair's phase is stopped,
# at least four core cycles away from any of its edges. Its register on
# core_clk therefore gets one core period to this pin, and the tile keeps the
# other three periods of the shift cycle.
set_input_delay {*}$outside -max 1176 [get_ports scan_en]
