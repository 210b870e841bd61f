source [file join [file dirname [info script]] clocks.tcl]

# functional mode
# test_mode low holds every mux select, pair enable and scan output low, and
# scan_en is registered on shift_ph0 only for the controller
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the mux flops are not constants by propagation, so each clock mux's test
# branch is cut at its gate and the tiles, the top and the fabric see their
# functional clocks alone
set_case_analysis 0 [get_pins u_test_control.g_core_mux*.u_mux.u_test_cut/B]
set_case_analysis 0 [get_pins u_test_control.u_fabric_mux.u_test_cut/B]

# the divider is stopped and every test_on flop clear, so no test gate opens
set_case_analysis 0 [get_pins u_test_control.g_core_mux*.u_mux.u_test_gate.u_icg/ENA]
set_case_analysis 0 [get_pins u_test_control.u_fabric_mux.u_test_gate.u_icg/ENA]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]

# test pins
set_input_delay {*}$core -max 470 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*] scan_clk}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*] scan_clk}]

# With test_mode low every scan enable is low by case analysis, so scan_in
# reaches no register. The tiles' views still carry an unconditional setup arc
# at each chain input, which is cut here for the core clock, and the hold check
# is kept. Chains that start on a fabric register keep the bound of the core to
# fabric crossing.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
