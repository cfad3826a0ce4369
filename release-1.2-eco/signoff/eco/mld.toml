# release 1.2, the saturation status bit, its interrupt enable and the new ID, made with
# spare cells and metal alone on release 1.1's final database (make signoff)
include = ["signoff/mld.limits.toml", "signoff/mld.sources.toml"]
design = "eco/design.json"
patience = 3

# synth is the changed rtl (eco/rtl.patch on a copy of rtl/), synthesized by make
# eco-synth with flow/scripts/synth.tcl and the base's settings. equiv proves the changed
# layout's netlist against it. The layout is make eco-final on build/mld/final.odb.
[files]
synth = "build/mld/eco-synth/synth.v"
odb = "build/mld/eco/final.odb"
gds = "build/mld/eco/final.gds"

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

# a metal-only change keeps every cell of the base, with its master and place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# base layers, pins and outline stay, and so do the layers above the change, which is
# routed on M5 and below
[frozen]
start = "build/mld/final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# hand-off views of the changed layout, committed by make eco-views-commit
[[rebuilt]]
committed = "views/eco/mld.lef"
built = "build/mld/eco/views/mld.lef"

[[rebuilt]]
committed = "views/eco/mld_SS.lib"
built = "build/mld/eco/views/mld_SS.lib"

[[rebuilt]]
committed = "views/eco/mld_FF.lib"
built = "build/mld/eco/views/mld_FF.lib"

[[rebuilt]]
committed = "views/eco/mld_func.sdc"
built = "build/mld/eco/views/mld_func.sdc"

[[rebuilt]]
committed = "views/eco/mld_shift.sdc"
built = "build/mld/eco/views/mld_shift.sdc"

# planted faults in the changed rtl and the changed layout. The commands name the built
# files with -o, so that make takes them as they are and never restarts the flow in the
# copy.
[[fault]]
patch = "tests/faults/eco/accumulate_bypass.patch"
fails = "bench:run/test=loop"

[[fault]]
name = "cut_scan_chain"
build = "sh tests/faults/eco/cut_scan_chain.sh"
command = "make -o build/mld/eco/final.v scan-shift SCAN_NETLIST=build/mld/eco/final.v SCAN_SPREAD=2 CHECKS_DIR=build/mld/fault-checks"
says = "scan_shift: FAIL chain 7"
needs = ["build/mld/eco/final.v"]

[[fault]]
name = "late_clock_sink"
build = "openroad -no_init -exit -threads 1 tests/faults/eco/late_clock_sink.tcl"
command = "make -o build/mld/eco/final.odb clock-report DB=build/mld/eco/final.odb CLOCK_SPEF_SLOW=build/mld/eco/final.spef CLOCK_SPEF_FAST=build/mld/eco/final.spef CHECKS_DIR=build/mld/fault-checks CHECK_THREADS=1"
says = "clock_report: FAIL slow skew"
needs = ["build/mld/eco/final.odb", "build/mld/eco/final.spef"]

[[fault]]
name = "sourced_sdc"
build = "sh tests/faults/eco/sourced_sdc.sh"
command = "make views-check VIEW_DIR=build/mld/eco/views LOG_DIR=build/mld/eco/logs"
says = "views: FAIL mld_func.sdc sources a file"
needs = ["build/mld/eco/views/mld.gds", "build/mld/eco/views/mld.spef", "build/mld/eco/views/mld.v"]
