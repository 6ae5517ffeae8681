include = "signoff/tfw.limits.toml"
design = "design.json"

# FILES
[files]
synth = "build/flow/synth/tfw.v"
def = "build/flow/results/asap7/tfw/base/6_final.def"
gds = "build/flow/results/asap7/tfw/base/6_final.gds"

# MODES
# One constraint file serves both modes; it reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/tfw.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tfw.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
