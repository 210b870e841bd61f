source [file join [file dirname [info script]] clocks.tcl]

# capture mode
# the tester holds test_mode high through shift and capture, core_rst_n high
# from the entry into test mode to the exit from it, since the pin clears the
# clock controller, and scan_en low while the controller passes the capture
# pulses
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 0 [get_ports scan_en]

# the controller has switched the pairs and the top back to core_clk, so their
# muxes' test branches are cut at the gate, while the fabric stays on shift_ph0
# for its one pulse and its mux's functional branch is cut instead
set_case_analysis 0 [get_pins u_test_control.g_core_mux*.u_mux.u_test_cut/B]
set_case_analysis 0 [get_pins u_test_control.u_fabric_mux.u_func_gate.u_icg/ENA]

# nothing strobes against scan_clk in capture, so shift_ph0 is stopped at its
# output gate instead of reaching the port as data
set_case_analysis 0 [get_pins u_test_control.u_scan_clock/A]

source [file join [file dirname [info script]] common.tcl]

source [file join [file dirname [info script]] enables.tcl]

set core [at_mean_arrival core_clk]

# syndrome ingress
set_input_delay {*}$core -max 470 [get_ports {syn_valid syn_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {syn_valid syn_data[*]}]
set_output_delay {*}$core -max 470 [get_ports syn_ready]
set_output_delay {*}$core -min 0 [get_ports syn_ready]

# frame port
set_input_delay {*}$core -max 530 [get_ports {frm_req_valid frm_req_row[*]}]
set_input_delay {*}$core -min 0 [get_ports {frm_req_valid frm_req_row[*]}]
set_output_delay {*}$core -max 530 [get_ports {frm_req_ready frm_rsp_valid frm_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {frm_req_ready frm_rsp_valid frm_rsp_data[*]}]

# ahb-lite, on shift_ph0 with the fabric registers
set fabric [at_mean_arrival shift_ph0]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test pins
set_input_delay {*}$core -max 470 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*] scan_clk}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*] scan_clk}]

# The controller holds every scan enable low while it passes the capture
# pulses, which its assertions check, so scan_in reaches no register in
# capture. The setup arcs at the chain inputs are cut, and the hold check is
# kept.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The fabric registers take their capture pulse on shift_ph0 only after the
# core's pulses on core_clk have stopped, at least one core cycle later, which
# an assertion in the clock controller checks. The paths from the core into
# them therefore take no hold check against a shared edge, and keep setup.
set fabric_registers {}
foreach register [all_registers -clock shift_ph0] {
  if {[string match u_regs.* [get_full_name $register]]} {
    lappend fabric_registers $register
  }
}
set_false_path -hold -from [get_clocks core_clk] -to $fabric_registers

# The tester strobes the captured chain outputs only in the next shift cycle,
# 2 ns ahead of its edge, so they are bounded by the shift period less that
# strobe instead of one core period.
set_max_delay 2704 -to [get_ports {scan_out[*]}]
