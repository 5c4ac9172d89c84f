include = "signoff/mtt.limits.toml"
design = "design.json"

# a flat block of about 85,000 cells after repair: every tool gets three times its time-out
patience = 3

# the flow's build folder; make passes its own with -D build=...
[vars]
build = "build/mtt"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtt_shift.sdc"]

# macro views from the kit, simulation models of our own
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# each reset and the ring handshake cross through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, synchronized in each domain for assertion and release"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
