# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name ahb_clk -period 2000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# shift phases
# The Johnson divider's phases are defined on the buffers and inverters after
# its two registers, one core period apart, in every mode, because the scan
# enable stage and the clock-mux flops hang on them even while they are idle.
create_generated_clock -name shift_ph0 -source [get_ports core_clk] -edges {1 5 9} [get_pins u_test_control.u_phase_0/Y]
create_generated_clock -name shift_ph1 -source [get_ports core_clk] -edges {3 7 11} [get_pins u_test_control.u_phase_1/Y]
create_generated_clock -name shift_ph2 -source [get_ports core_clk] -edges {5 9 13} [get_pins u_test_control.u_phase_2/Y]
create_generated_clock -name shift_ph3 -source [get_ports core_clk] -edges {7 11 15} [get_pins u_test_control.u_phase_3/Y]
set_clock_uncertainty -setup 141.2 [get_clocks shift_ph*]
set_clock_uncertainty -hold 8 [get_clocks shift_ph*]
