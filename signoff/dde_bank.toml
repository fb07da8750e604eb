include = "signoff/dde_bank.limits.toml"
design = "designs/dde_bank.json"

[files]
synth = "build/dde_bank/1_synth.v"
odb = "build/dde_bank/6_final.odb"
gds = "build/dde_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dde_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the bank's own ports, where the whole matched address is seen
[[extra_bench]]
top = "dde_bank_tb"
files = ["models/fakeram_256x128.v", "models/fakeram_256x64.v", "tb/dde_bank_tb.sv"]
plusargs = ["+test=lookup", "+test=latency", "+test=ecc", "+test=ring", "+test=reset"]

# port budgets of the partition, derived in the port budget document
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "req_*", "dsc_*", "rsp_*"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ring node crossings, in the specification's register ring section
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg"]
reason = "the ring node's access handshake: the request crosses to clk and the acknowledge back to ring_clk, each through dde_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_core_reset_sync.capture_reg"]
reason = "the core reset level reaches the ring side only through dde_sync2, as core_active, so that frames are refused during core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_address[*]_reg", "u_ring_node.frame_flags[*]_reg", "u_ring_node.frame_data[*]_reg"]
reason = "the frame's address, write flag and data are held from before the request rises until the acknowledge returns, and the core reads them only under access_valid, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.performed_reg", "u_ring_node.read_held[*]_reg"]
reason = "the outcome and read data are held from before the acknowledge rises until the next request, and the ring side loads them only on the synchronised acknowledge"
