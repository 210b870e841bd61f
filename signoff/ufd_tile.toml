include = ["signoff/ufd_tile.limits.toml", "signoff/ufd_tile.sources.toml"]
design = "designs/ufd_tile.json"

[files]
synth = "build/ufd_tile/synth.v"
odb = "build/ufd_tile/final.odb"
gds = "build/ufd_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ufd_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufd_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ufd_tile/capture.sdc"]

# port budgets
# Every tile port is registered at the pin and the top registers the other
# end, so a link has one core period. After 76 ps for the channel wire and the
# port buffers, each side gets 550 ps and the outside of each pin holds 626 ps.
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.626]
output_ns = [0.0, 0.626]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# In shift the top changes scan_en only while the pair's phase is stopped, at
# least four core cycles from any of its edges, which the clock controller's
# assertions check in the top's testbench. The top's register gets one core
# period to the pin, and the tile keeps the rest of the shift period.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.176]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# In shift a tile on shift_phk meets the top on shift_ph0 one core period
# apart at the closest, so the tile keeps its 550 ps and the outside holds the
# rest of the 4.704 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.154]
output_ns = [0.0, 4.154]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# memories of the top, for the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan, with SE on scan_en, and stitches the chains from scan_in to scan_out after global placement, each ending in an AND gate with test_mode that drives its scan_out bit"
