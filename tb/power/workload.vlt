`verilator_config

// Tracing the bench's forked tasks stops the Verilator build with an internal
// error in its localize step. With the bench's variables public the build
// passes, and the bench file stays traced together with the pool that it
// instantiates.
public_flat -module "ufd_pool_tb" -var "*"
tracing_off -file "*/ufd_bench_pkg.sv"
tracing_off -file "*/ufd_port_monitor.sv"
tracing_off -file "*/pool_activity.sv"
