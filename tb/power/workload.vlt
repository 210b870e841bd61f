`verilator_config

// Tracing the bench's own forked tasks stops the Verilator build, and only
// the netlists' activity is wanted. The make rule adds a tracing_on for the
// lines of the pool's instance, or the pool would drop out with the bench.
tracing_off -file "*/ufd_bench_pkg.sv"
tracing_off -file "*/ufd_port_monitor.sv"
tracing_off -file "*/pool_activity.sv"
tracing_off -file "*/ufd_pool_tb.sv"
