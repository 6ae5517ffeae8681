include = "signoff/tfw.limits.toml"
design = "design.json"

# FILES
# The layout is the rev B ECO on a copy of the routed A0 database. The function
# is unchanged, so the synthesized netlist stays A0's.
[files]
synth = "build/flow/synth/tfw.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tfw_revb.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tfw_revb.sdc"]

# REV B CLOCKS
# Rev B doubles the hold uncertainty in both modes and keeps setup at 25 ps.
# The 80 ps transition limit has no key here, so the rev B constraints carry it
# and the electrical check holds the layout to it.
[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
uncertainty_ns = [0.010, 0.025]

# FROZEN
# Registers and macros must also keep their places, which the placement key
# cannot single out. scripts/check_frozen_places.py compares them.
[frozen]
start = "build/flow/results/asap7/tfw/base/6_final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO SIZE
# At most 4% of A0's instances may be touched. A0's final DEF (layout L19)
# holds 127,146 instances once filler, decap and tap cells are left out (26 of
# them macros), as make check-eco counts them from the same DEF. A cell that
# is resized and moved counts under both figures, in the check's count too.
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 127146"
max = 4.0

# EXTRA BENCH
# A0's cases of the ports bench on the queue's bank arbiter, entry details
# and burst shapes, since B0 carries A0's RTL.
[[extra_bench]]
top = "tfw_ports_tb"
files = ["tb/tfw_model.sv", "tb/tfw_agents.sv", "tb/tfw_ports_tb.sv"]
plusargs = ["+test=rates_crowded +seed=1", "+test=full_queue_wrap +seed=1", "+test=queue_bank_idle +seed=1",
            "+test=burst_shapes +seed=1"]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot"]
reason = "every burst has the same size, type, cache and protection attributes (Catboat-TFW interface note, AXI write master)"

[[allow]]
what = "unread_input"
names = ["topo_data[40]", "topo_data[41]", "topo_data[42]", "topo_data[43]", "topo_data[44]", "topo_data[45]", "topo_data[46]", "topo_data[47]"]
reason = "bits 47:40 belong to no field of an index, draw, batch or query word, and no configuration register is wider than 40 bits (Catboat-TFW interface note, topology words and configuration registers)"
