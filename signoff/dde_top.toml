# the supply feed points are written by flow/util/bump_sources.py
include = ["signoff/dde_top.limits.toml", "signoff/dde_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dde_top/1_synth.v"
odb = "build/dde_top/6_final.odb"
gds = "build/dde_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "dde_bank"
lef = "build/dde_bank/views/dde_bank.lef"
gds = "build/dde_bank/6_final.gds"
lib = { slow = "build/dde_bank/views/dde_bank_slow.lib", fast = "build/dde_bank/views/dde_bank_fast.lib", typical = "build/dde_bank/views/dde_bank_typical.lib" }

# the specification's stream, link and ring budgets hold in shift mode too
[[timing.port]]
name = ["s_axis_*", "match_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["dix_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports at the north edge
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# the top ring node's crossings, in the specification's register ring section
[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring_node.request_reg", "u_top_ring_node.acknowledge_reg"]
reason = "the ring node's access handshake: the request crosses to clk and the acknowledge back to ring_clk, each through dde_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring_node.frame_address[*]_reg", "u_top_ring_node.frame_flags[*]_reg", "u_top_ring_node.frame_data[*]_reg"]
reason = "the frame's address, write flag and data are held from before the request rises until the acknowledge returns, and the core reads them only under access_valid, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring_node.performed_reg", "u_top_ring_node.read_held[*]_reg"]
reason = "the outcome and read data are held from before the acknowledge rises until the next request, and the ring side loads them only on the synchronised acknowledge"
