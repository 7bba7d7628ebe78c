include = "signoff/sas_rx.limits.toml"
design = "designs/sas_rx.json"
patience = 4

[files]
synth = "build/sas_rx/synth.v"
odb = "build/sas_rx/final.odb"
gds = "build/sas_rx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sas_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sas_rx.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "lane_ingress"
lef = "build/lane_ingress/lane_ingress.lef"
gds = "build/lane_ingress/final.gds"
lib = { slow = "build/lane_ingress/lane_ingress_SS.lib", typical = "build/lane_ingress/lane_ingress_TT.lib", fast = "build/lane_ingress/lane_ingress_FF.lib" }

[[macro]]
name = "ctx_bank"
lef = "build/ctx_bank/ctx_bank.lef"
gds = "build/ctx_bank/final.gds"
lib = { slow = "build/ctx_bank/ctx_bank_SS.lib", typical = "build/ctx_bank/ctx_bank_TT.lib", fast = "build/ctx_bank/ctx_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after floorplan and global placement"
