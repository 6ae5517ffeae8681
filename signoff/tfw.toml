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

# EXTRA BENCH
# Cases of the ports bench on the queue's bank arbiter and entry details
# and on burst shapes, which no run of the locked bench reaches: a wide
# buffer beside narrow ones held to the pack's rate, a full queue at its
# wrap, a bank left idle while a buffer keeps two entries pending, and a
# buffer that fills a kilobyte within 24 cycles sending whole kilobytes.
[[extra_bench]]
top = "tfw_ports_tb"
files = ["tb/tfw_model.sv", "tb/tfw_agents.sv", "tb/tfw_ports_tb.sv"]
plusargs = ["+test=rates_crowded +seed=1", "+test=full_queue_wrap +seed=1", "+test=queue_bank_idle +seed=1",
            "+test=burst_shapes +seed=1"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot"]
reason = "every burst has the same size, type, cache and protection attributes (Catboat-TFW interface note, AXI write master)"

[[allow]]
what = "unread_input"
names = ["topo_data[40]", "topo_data[41]", "topo_data[42]", "topo_data[43]", "topo_data[44]", "topo_data[45]", "topo_data[46]", "topo_data[47]"]
reason = "bits 47:40 belong to no field of an index, draw, batch or query word, and no configuration register is wider than 40 bits (Catboat-TFW interface note, topology words and configuration registers)"
