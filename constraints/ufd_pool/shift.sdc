source [file join [file dirname [info script]] clocks.tcl]

# forwarded scan clock
create_generated_clock -name scan_clk -source [get_pins u_test_control.u_phase_0/Y] -divide_by 1 [get_ports scan_clk]
set_clock_uncertainty -setup 141.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# the tester holds test_mode high through shift and capture, and core_rst_n
# high from the entry into test mode to the exit from it, since the pin clears
# the clock controller
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports core_rst_n]

# the controller has switched every mux to its phase, so the functional
# branches are cut at their gates and each pair, the top and the fabric see
# their shift phase alone
set_case_analysis 0 [get_pins u_test_control.g_core_mux*.u_mux.u_func_gate.u_icg/ENA]
set_case_analysis 0 [get_pins u_test_control.u_fabric_mux.u_func_gate.u_icg/ENA]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] enables.tcl]
source [file join [file dirname [info script]] scan.tcl]

# other pins, driven and strobed at the shift rate
set top [at_mean_arrival shift_ph0]
set pins [get_ports {syn_valid syn_data[*] frm_req_valid frm_req_row[*] ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$top -max 2000 $pins
set_input_delay {*}$top -min 0 $pins
set pins [get_ports {syn_ready frm_req_ready frm_rsp_valid frm_rsp_data[*] ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$top -max 2000 $pins
set_output_delay {*}$top -min 0 $pins
