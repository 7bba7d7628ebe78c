include = "signoff/lane_ingress.limits.toml"
design = "designs/lane_ingress.json"

[files]
synth = "build/lane_ingress/synth.v"
odb = "build/lane_ingress/final.odb"
gds = "build/lane_ingress/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_ingress.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after floorplan and global placement"
