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

# spare cells need no entry: their inputs are tied and their outputs open, and the
# structure, equiv, rtl and crossings checks pass with them. The spare flip-flops take no
# clock and stand outside the chains (doc/spec.rst, Spare cells), and make scan-shift
# counts them there.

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

# hand-off views, committed by make views-commit
[[rebuilt]]
committed = "views/mld.lef"
built = "build/mld/views/mld.lef"

[[rebuilt]]
committed = "views/mld_SS.lib"
built = "build/mld/views/mld_SS.lib"

[[rebuilt]]
committed = "views/mld_FF.lib"
built = "build/mld/views/mld_FF.lib"

[[rebuilt]]
committed = "views/mld_func.sdc"
built = "build/mld/views/mld_func.sdc"

[[rebuilt]]
committed = "views/mld_shift.sdc"
built = "build/mld/views/mld_shift.sdc"

# planted faults. The commands name the built files with -o, so that make takes them as
# they are and never restarts the flow in the copy.
[[fault]]
patch = "tests/faults/accumulate_bypass.patch"
fails = "bench:run/test=loop"

[[fault]]
name = "cut_scan_chain"
build = "sh tests/faults/cut_scan_chain.sh"
command = "make -o build/mld/final.v scan-shift SCAN_NETLIST=build/mld/final.v CHECKS_DIR=build/mld/fault-checks"
says = "scan_shift: FAIL chain 7"
needs = ["build/mld/final.v"]

[[fault]]
name = "late_clock_sink"
build = "openroad -no_init -exit -threads 1 tests/faults/late_clock_sink.tcl"
command = "make -o build/mld/final.odb clock-report DB=build/mld/final.odb CLOCK_SPEF_SLOW=build/mld/final.spef CLOCK_SPEF_FAST=build/mld/final.spef CHECKS_DIR=build/mld/fault-checks CHECK_THREADS=1"
says = "clock_report: FAIL slow skew"
needs = ["build/mld/final.odb", "build/mld/final.spef"]

[[fault]]
name = "sourced_sdc"
build = "sh tests/faults/sourced_sdc.sh"
command = "make views-check"
says = "views: FAIL mld_func.sdc sources a file"
needs = ["build/mld/views/mld.gds", "build/mld/views/mld.spef", "build/mld/views/mld.v"]
