`verilator_config

// Tracing the bench's own forked tasks stops the Verilator build. This also
// leaves out the pool that the bench instantiates, so only the tiles, which
// are modules of the pool's netlist, are traced.
tracing_off -file "*/ufd_bench_pkg.sv"
tracing_off -file "*/ufd_port_monitor.sv"
tracing_off -file "*/ufd_pool_tb.sv"
tracing_off -file "*/pool_activity.sv"
