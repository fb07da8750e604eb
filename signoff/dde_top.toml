include = "signoff/dde_top.limits.toml"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
