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

# cells, fill, pins and outline stay, and so do the layers above the change. The trial
# changed M1 to M5 and V1 to V4, where its five nets were routed again.
[frozen]
start = "build/mld/final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
