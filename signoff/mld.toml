include = ["signoff/mld.limits.toml", "signoff/mld.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mld/synth.v"
odb = "build/mld/final.odb"
gds = "build/mld/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mld_shift.sdc"]

# macros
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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is 0 in functional mode"

# outline, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
min = 30038
max = 30040

[[goal]]
figure = "core_area_um2"
min = 28291
max = 28293

[power]
mode = "func"
workload = "test=workload"

# clock domain crossings of the register interface
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_reg"]
reason = "the APB request enters the clk domain through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr[*]_reg", "u_apb.req_write_reg", "u_apb.req_wdata[*]_reg"]
reason = "address, direction and write data stand still in pclk registers while the request is up, and are taken when the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg", "u_regs.irq_level_reg"]
reason = "the acknowledge and the interrupt level enter the pclk domain through two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_err_reg", "u_regs.ack_rdata[*]_reg"]
reason = "the error flag and read data stand still in clk registers while the acknowledge is up, and are taken when the synchronized acknowledge rises"

# ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word-wide, so the byte offset is not decoded; an access is taken in its setup phase and answered in a later access phase, so penable carries nothing new"
