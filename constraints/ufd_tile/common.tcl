# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# down link
set_input_delay {*}$outside -max $link_budget [get_ports {dn_valid dn_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dn_valid dn_data[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports dn_ready]
set_output_delay {*}$outside -min 0 [get_ports dn_ready]

# up link
set_input_delay {*}$outside -max $link_budget [get_ports up_ready]
set_input_delay {*}$outside -min 0 [get_ports up_ready]
set_output_delay {*}$outside -max $link_budget [get_ports {up_valid up_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {up_valid up_data[*]}]

# reset
set_input_delay {*}$outside -max $link_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $link_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
