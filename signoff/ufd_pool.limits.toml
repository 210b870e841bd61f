# Top of the Hummingbird-UFD decoder pool: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25x the workload: 2.25% at 1.25x is 1.8% at 1x

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                   # the specification's estimates for IR analysis
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

# clocks
[[timing.clock]]
name = ["ahb_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# the divider's phases exist in every mode, since the scan-enable stage and the clock muxes hang on them
[[timing.clock]]
name = ["shift_ph*"]
modes = ["func", "shift", "capture"]
period_ns = 4.705
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.705
uncertainty_ns = [0.008, 0.1412]

# syndrome ingress
[[timing.port]]
name = ["syn_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# frame port
[[timing.port]]
name = ["frm_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite, on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan and test pins, each against the shift phase of the chain it serves
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every other pin in shift, where the tester drives them all at the shift rate
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and any other pin in the core-clocked modes
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: throughput at saturation, and no deadline miss below 90% offered load
[[goal]]
figure = "bench_cycles_per_job"
max = 36

[[goal]]
figure = "bench_max_deadline_misses"
max = 0

# outline at RTL freeze: 52% utilization of the area outside the tiles, channels and keep-out
[[goal]]
figure = "die_area_um2"
max = 98047
