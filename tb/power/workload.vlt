`verilator_config

// Tracing the bench's own forked tasks stops the Verilator build (an internal
// error in its localize step, on bench variables that the tasks alone write
// and the traced pool reads). Keeping the bench's variables public keeps them
// out of that step, so the bench file stays traced and with it the pool that
// it instantiates; the bench's package, port monitor and activity recorder
// are left untraced.
public_flat -module "ufd_pool_tb" -var "*"
tracing_off -file "*/ufd_bench_pkg.sv"
tracing_off -file "*/ufd_port_monitor.sv"
tracing_off -file "*/pool_activity.sv"
