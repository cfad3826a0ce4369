include flow/config.mk

BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8
SYNTH_THREADS ?= 4
export BUILD_DIR THREADS SYNTH_THREADS
export RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

LOG_DIR = $(BUILD_DIR)/logs
OPENROAD = openroad -no_init -exit -threads $(THREADS)
run_stage = $(OPENROAD) flow/scripts/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -n 20 $(LOG_DIR)/$(1).log; exit 1)
FLOW_SCRIPTS = flow/scripts/load.tcl $(FUNC_SDC) flow/config.mk

.PHONY: synth floorplan pdn place report check check-fails clean
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
report: $(BUILD_DIR)/report.txt

$(LOG_DIR):
	mkdir -p $@

# a stage restarts when the content of its inputs changes, not their dates, so that a
# fresh checkout over a kept build folder redoes only what changed
.PHONY: FORCE
define inputs
$(BUILD_DIR)/$(1).inputs: FORCE | $(LOG_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call inputs,synth,flow/scripts/synth.tcl flow/config.mk $(DESIGN_JSON) $(RTL_FILES)))
$(eval $(call inputs,floorplan,flow/scripts/floorplan.tcl flow/scripts/scan.tcl $(FLOW_SCRIPTS)))
$(eval $(call inputs,pdn,flow/scripts/pdn.tcl $(FLOW_SCRIPTS)))
$(eval $(call inputs,place,flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/spares.tcl $(FLOW_SCRIPTS)))
$(eval $(call inputs,report,flow/scripts/report.tcl $(FLOW_SCRIPTS)))

# a temporary folder of its own keeps abc off a merged library that another run cached
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs | $(LOG_DIR)
	scratch=$$(mktemp -d /tmp/mld-synth.XXXXXX); \
	  TMPDIR=$$scratch yosys -c flow/scripts/synth.tcl > $(LOG_DIR)/synth.log 2>&1; \
	  status=$$?; rm -rf $$scratch; \
	  [ $$status -eq 0 ] || (tail -n 20 $(LOG_DIR)/synth.log; exit 1)
	tail -n 4 $(BUILD_DIR)/synth_cells.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.inputs
	$(call run_stage,floorplan)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/pdn.inputs
	$(call run_stage,pdn)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/place.inputs
	$(call run_stage,place)

$(BUILD_DIR)/report.txt: $(BUILD_DIR)/place.odb $(BUILD_DIR)/report.inputs
	$(call run_stage,report)
	cat $@

check: $(BUILD_DIR)/place.odb flow/scripts/check_floorplan.tcl
	$(call run_stage,check_floorplan)

# the check must fail on a database with one stream pin moved to the east edge, on one
# whose die is a column of sites wider, and on a routing layer setting above M7
check-fails: $(BUILD_DIR)/place.odb flow/scripts/check_floorplan.tcl
	echo 'read_db $(BUILD_DIR)/place.odb; set die [[ord::get_db_block] getDieArea]; [ord::get_db_block] setDieArea [odb::new_Rect 0 0 [expr {[$$die xMax] + 432}] [$$die yMax]]; write_db $(BUILD_DIR)/wide_die.odb' \
	  | $(OPENROAD) > $(LOG_DIR)/wide_die.log 2>&1
	! CHECK_ODB=$(BUILD_DIR)/wide_die.odb $(OPENROAD) flow/scripts/check_floorplan.tcl > $(LOG_DIR)/check_wide_die.log 2>&1
	grep 'FAIL die 217.728 x 138.240 um, not the frozen 217.296 x 138.24 um' $(LOG_DIR)/check_wide_die.log
	echo 'read_db $(BUILD_DIR)/place.odb; place_pin -pin_name s_axis_tvalid -layer M4 -location {1000000 40} -pin_size {0.192 0.024} -force_to_die_boundary; write_db $(BUILD_DIR)/moved_pin.odb' \
	  | $(OPENROAD) > $(LOG_DIR)/moved_pin.log 2>&1
	! CHECK_ODB=$(BUILD_DIR)/moved_pin.odb $(OPENROAD) flow/scripts/check_floorplan.tcl > $(LOG_DIR)/check_moved_pin.log 2>&1
	grep 'FAIL s_axis_tvalid on the east edge' $(LOG_DIR)/check_moved_pin.log
	! MAX_ROUTING_LAYER=M8 $(OPENROAD) flow/scripts/check_floorplan.tcl > $(LOG_DIR)/check_layer.log 2>&1
	grep 'FAIL signals route up to M8' $(LOG_DIR)/check_layer.log

clean:
	rm -rf $(BUILD_DIR)

# picture of the placed design, registers coloured by unit, for runs/
.PHONY: placed-picture
$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb
	echo 'read_db $<; write_def $@' | $(OPENROAD) > $(LOG_DIR)/place_def.log 2>&1 || (tail -n 20 $(LOG_DIR)/place_def.log; exit 1)

placed-picture: $(BUILD_DIR)/place.def flow/scripts/unit_picture.py
	python3 flow/scripts/unit_picture.py --def $< --lef $(LEF_FILES) --output runs/placed.png

# feed points of the ir check under the chip's bump pads, from the grid's straps
.PHONY: bump-sources
$(BUILD_DIR)/pdn.def: $(BUILD_DIR)/pdn.odb
	echo 'read_db $<; write_def $@' | $(OPENROAD) > $(LOG_DIR)/pdn_def.log 2>&1 || (tail -n 20 $(LOG_DIR)/pdn_def.log; exit 1)

bump-sources: $(BUILD_DIR)/pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --output signoff/mld.sources.toml

include flow/backend.mk
include flow/finish.mk
include flow/checks.mk
include flow/views.mk
include flow/signoff.mk
include flow/bench.mk

# continuous integration, in two independent parts side by side: the bench on the rtl
# with its bound invariants, and the flow through placement with its own checks and the
# sign-off tool's early constraint checks on the placed database
SIGNOFF = signoff run signoff/mld.toml
.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4
	$(MAKE) -j 1 invariants invariants-fails

ci-layout:
	$(MAKE) -j 1 place report check check-fails
	$(MAKE) -j 1 spares spares-fails SPARE_DB=$(BUILD_DIR)/place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/place.odb --out build/signoff-early -j 4
