include = ["signoff/ufd_pool.limits.toml", "signoff/ufd_pool.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ufd_pool/synth.v"
odb = "build/ufd_pool/final.odb"
gds = "build/ufd_pool/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ufd_pool/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufd_pool/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ufd_pool/capture.sdc"]

# scan enable pin
[[timing.offset]]
name = ["u_test_control.scan_enable_phase*"]
reason = "scan_en is sampled on shift_ph0 at the divider's phase-0 buffer, the point that also drives the forwarded scan_clk, so that the controller sees it ahead of the clock muxes; the tester times scan_en against scan_clk, not against the tree's mean arrival"

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# hardened tile
[[macro]]
name = "ufd_tile"
lef = "build/ufd_tile/views/ufd_tile.lef"
gds = "build/ufd_tile/final.gds"
lib = { slow = "build/ufd_tile/views/ufd_tile_slow.lib", typical = "build/ufd_tile/views/ufd_tile_typical.lib", fast = "build/ufd_tile/views/ufd_tile_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan, with SE on top_scan_en, and stitches the top's own chains after global placement, each ending in an AND gate with test_mode that drives its scan_out bit"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.*"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_test_control.*"]
modes = ["func"]
reason = "the clock controller and its mux flops clear on the raw reset, so that power-up returns every clock mux to core_clk; they leave reset with the divider stopped and test_mode low"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reset_sync.test_rst_n"]
modes = ["func"]
reason = "the test reset register samples the pin in every mode, but outside test mode the reset mux passes the synchronizer's output and the register's value reaches nothing"


# test mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "the chain inputs reach the scan flops' and tiles' scan inputs only, which every register ignores while the scan enables are low, in functional mode and through the capture pulses"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "the tester holds test_mode for a whole test, and the controller takes it through its own synchronizer"

# configuration copy, fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_request*", "u_regs.status_acknowledge*"]
reason = "request and acknowledge of the four-phase handshakes, into two-flop synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_acknowledge*", "u_regs.cfg_valid*", "u_regs.status_request*"]
reason = "acknowledge, copy-valid and request of the four-phase handshakes, into two-flop synchronizers on the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "each hold register keeps its value while the other side's synchronized request is high and not yet acknowledged, under either reset alone too, since no copy starts while ahb_hresetn is low, the status hold gate stays closed while the core is in reset and the fabric's status acknowledge takes no reset; the other side loads from it only in that interval, and an assertion in the register file checks the hold registers' stability in every bench run"

# fabric clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.u_fabric_mux.func_on*", "u_test_control.u_fabric_mux.test_active"]
reason = "each branch of the glitch-free mux samples the other branch's enable on its own clock before it opens; the test branch's enable flop goes by its output net, test_active"

# tied ports
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB-Lite transfer completes without wait states and with an OKAY response, as the interface specification gives"

[[allow]]
what = "constant_output"
names = ["frm_rsp_data[49]", "frm_rsp_data[50]", "frm_rsp_data[51]", "frm_rsp_data[52]", "frm_rsp_data[53]", "frm_rsp_data[54]", "frm_rsp_data[55]", "frm_rsp_data[56]", "frm_rsp_data[57]", "frm_rsp_data[58]", "frm_rsp_data[59]", "frm_rsp_data[60]", "frm_rsp_data[61]", "frm_rsp_data[62]", "frm_rsp_data[63]"]
reason = "the frame is 49 bits wide and the response's upper bits are zero, as the interface specification gives"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word-addressed, and a transfer is taken on HTRANS[1] alone, since NONSEQ and SEQ are handled alike and IDLE and BUSY are both ignored"

[[allow]]
what = "unread_input"
names = ["syn_data[61]", "syn_data[62]", "syn_data[63]"]
reason = "the top three bits of a syndrome word are zero by the interface specification and carry nothing"
