# syndrome ingress
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 470 [get_ports {syn_valid syn_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {syn_valid syn_data[*]}]
set_output_delay {*}$core -max 470 [get_ports syn_ready]
set_output_delay {*}$core -min 0 [get_ports syn_ready]

# frame port
set_input_delay {*}$core -max 530 [get_ports {frm_req_valid frm_req_row[*]}]
set_input_delay {*}$core -min 0 [get_ports {frm_req_valid frm_req_row[*]}]
set_output_delay {*}$core -max 530 [get_ports {frm_req_ready frm_rsp_valid frm_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {frm_req_ready frm_rsp_valid frm_rsp_data[*]}]

# ahb-lite
set fabric [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# core reset
# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, clears the clock controller directly and gates syn_ready and
# frm_req_ready, so it is bounded to one core period and takes no hold check
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
