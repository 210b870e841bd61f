# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memories have one timing view for every corner, so their delays carry
# twice the usual derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# fabric and core crossings
# The register file hands its configuration to the core and takes the status
# back by four-phase handshakes through two-flop synchronizers, and the fabric
# clock mux hands over between ahb_clk and shift_ph0 through its own flops, so
# these paths take no hold check. Each is bounded to one period of the clock
# that receives it. The status snapshot is read straight from the core's hold
# registers in the cycle it lands, through the read mux, and those registers
# have been still for the two fabric cycles of the request synchronizer.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ahb_clk] -to [get_clocks {core_clk shift_ph0}]
set_max_delay -ignore_clock_latency 2000 -from [get_clocks {core_clk shift_ph0}] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks {core_clk shift_ph0}]
set_false_path -hold -from [get_clocks {core_clk shift_ph0}] -to [get_clocks ahb_clk]

source /opt/signoff/sdc.tcl
