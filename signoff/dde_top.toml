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

# ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["match_data[47]"]
reason = "slot 0 is valid in every match beat, so its valid bit is constant 1 (Interface of the Celesta-DDE engine, section Reorder and match stream)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "a TLAST beat carries k + 1 bytes for the highest set TKEEP bit k, and TKEEP zero counts as one byte, so bit 0 never changes the count (Interface of the Celesta-DDE engine, section Ingress stream)"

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

# the resets, in the specification's resets section
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.capture_reg"]
reason = "the core reset enters at the foot through dde_sync2 and is held four more cycles there"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.capture_reg"]
reason = "the ring reset enters at the south-west corner through dde_sync2"

[[crossing]]
scheme = "reset"
from = ["core_hold[3]_reg", "u_core_reset_sync.q_reg"]
to = ["u_top_ring_node.u_core_reset_sync.capture_reg"]
reason = "the core reset level reaches the top ring node's ring side only through dde_sync2, as core_active, so that frames are refused during core reset"

[[crossing]]
scheme = "other"
from = ["u_spine_pair*.bank_rst_n_reg"]
to = ["u_bank*.rst_n"]
reason = "inside each bank rst_n reaches the ring side only through the ring node's dde_sync2, a crossing that the bank's own sign-off judges as a reset synchroniser"
