# metal-only change with two spare cells on a copy of the final database (make spare-eco)
include = ["signoff/mld.limits.toml", "signoff/mld.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mld/synth.v"
odb = "build/mld/spare-trial/final.odb"
gds = "build/mld/spare-trial/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mld_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is 0 in functional mode"

[[goal]]
figure = "die_area_um2"
min = 30038
max = 30040

[[goal]]
figure = "core_area_um2"
min = 28291
max = 28293

# the change may touch only the routing layers; cells, fill, pins and outline stay
[frozen]
start = "build/mld/final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
