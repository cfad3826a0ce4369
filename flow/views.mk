# hand-off views, one openroad session a view and corner
VIEW_DIR = $(BUILD_DIR)/views
VIEW_INPUT ?= $(BUILD_DIR)/final.odb
VIEW_NETLIST ?= $(BUILD_DIR)/final.v
VIEW_GDS ?= $(BUILD_DIR)/final.gds
VIEW_PARASITICS ?= $(VIEW_DIR)/$(DESIGN).spef
VIEW_CLOCK_TREE ?= 1
VIEW_NAMES = $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN).spef \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).v $(DESIGN).gds
VIEW_FILES = $(addprefix $(VIEW_DIR)/,$(VIEW_NAMES))
run_view = VIEW=$(1) VIEW_INPUT=$(VIEW_INPUT) VIEW_OUTPUT=$@ $(OPENROAD_BACKEND) flow/scripts/views.tcl \
  > $(LOG_DIR)/$(2).log 2>&1 || (tail -n 20 $(LOG_DIR)/$(2).log; exit 1)

.PHONY: views views-commit views-check views-check-fails views-read views-read-fails pin-table

views: $(VIEW_FILES)
	ls -l $^

$(VIEW_DIR):
	mkdir -p $@

$(eval $(call inputs,views,flow/scripts/views.tcl $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk flow/views.mk))

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_INPUT) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	$(call run_view,lef,view_lef)

$(VIEW_DIR)/$(DESIGN).spef: $(VIEW_INPUT) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	$(call run_view,spef,view_spef)

# asap7 has one set of extraction rules, so one spef serves both corners
$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUT) $(VIEW_PARASITICS) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_CLOCK_TREE=$(VIEW_CLOCK_TREE) \
	  $(call run_view,liberty,view_liberty_$*)

# the mode constraints as committed, with every written reason kept, but with each port
# budget counted from a named register near the mean clock arrival of this layout, so that
# they source nothing. write_sdc would drop the reasons.
$(VIEW_DIR)/$(DESIGN)_%.sdc: flow/constraints/$(DESIGN)_%.sdc $(VIEW_INPUT) $(VIEW_PARASITICS) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	VIEW_SDC=$< VIEW_PARASITICS=$(VIEW_PARASITICS) $(call run_view,sdc,view_sdc_$*)

$(VIEW_DIR)/$(DESIGN).v: $(VIEW_NETLIST) | $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_GDS) | $(VIEW_DIR)
	cp $< $@

# the small views are committed, so that every sign-off compares them with the ones it built
COMMITTED_VIEWS = $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

views-commit: $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p views
	cp $^ views/

# every view present and not empty, no constraints that source a file, and the fast model
# faster than the slow one
check_views = VIEW=check VIEW_DIR=$(1) VIEW_NAMES="$(VIEW_NAMES)" sta -no_init -exit flow/scripts/views.tcl > $(2) 2>&1

views-check: flow/scripts/views.tcl | $(LOG_DIR)
	$(call check_views,$(VIEW_DIR),$(LOG_DIR)/views_check.log); status=$$?; \
	  grep '^views:' $(LOG_DIR)/views_check.log; exit $$status

# a copy whose fast model is the slow one and whose abstract is empty must fail, and so
# must one whose fast model differs from the slow one in a clock latency alone
views-check-fails: $(VIEW_DIR)/$(DESIGN)_SS.lib $(VIEW_DIR)/$(DESIGN)_FF.lib flow/scripts/views.tcl | $(LOG_DIR)
	rm -rf $(BUILD_DIR)/views_same_corner
	cp -r $(VIEW_DIR) $(BUILD_DIR)/views_same_corner
	cp $(VIEW_DIR)/$(DESIGN)_SS.lib $(BUILD_DIR)/views_same_corner/$(DESIGN)_FF.lib
	: > $(BUILD_DIR)/views_same_corner/$(DESIGN).lef
	sed -i '1a source /opt/signoff/sdc.tcl' $(BUILD_DIR)/views_same_corner/$(DESIGN)_func.sdc
	! $(call check_views,$(BUILD_DIR)/views_same_corner,$(LOG_DIR)/views_check_same_corner.log)
	grep 'views: FAIL $(DESIGN).lef is missing or empty' $(LOG_DIR)/views_check_same_corner.log
	grep 'views: FAIL $(DESIGN)_FF.lib has the delays of $(DESIGN)_SS.lib' $(LOG_DIR)/views_check_same_corner.log
	grep 'views: FAIL $(DESIGN)_func.sdc sources a file at line 2' $(LOG_DIR)/views_check_same_corner.log
	sed -i '/min_clock_tree_path/,/values/s/values("[^"]*")/values("0.0")/' $(BUILD_DIR)/views_same_corner/$(DESIGN)_FF.lib
	! $(call check_views,$(BUILD_DIR)/views_same_corner,$(LOG_DIR)/views_check_slow_output.log)
	grep -E 'views: FAIL [0-9]+ clock to output arcs no faster at FF' $(LOG_DIR)/views_check_slow_output.log

# the chip's first read of the views: a fresh sta a corner with the kit's liberty, the
# netlist, spef and functional constraints, held to the sign-off's worst setup at SS and
# hold at FF; then the abstract's cover of the outline, and the abstract against both
# timing models, pin by pin, with the supplies as pg_pin on the kit's voltages
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
VIEWS_TOLERANCE_PS ?= 1
views_read_timing = VIEWS_READ=timing VIEWS_DIR=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(3) $(MACRO_LIB_FILES)" \
  VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
  sta -no_init -exit scripts/views_read.tcl > $(4) 2>&1
views_read_abstract = VIEWS_READ=abstract VIEWS_DIR=$(1) VIEWS_KIT_LIB_SS=$(firstword $(LIB_FILES)) \
  VIEWS_KIT_LIB_FF=$(firstword $(FAST_LIB_FILES)) $(CHECK_OPENROAD) scripts/views_read.tcl > $(2) 2>&1

views-read: scripts/views_read.tcl | $(CHECKS_DIR)
	status=0; \
	$(call views_read_timing,$(VIEW_DIR),SS,$(LIB_FILES),$(CHECKS_DIR)/views_read_SS.log) || status=1; \
	grep '^views_read:' $(CHECKS_DIR)/views_read_SS.log || status=1; \
	$(call views_read_timing,$(VIEW_DIR),FF,$(FAST_LIB_FILES),$(CHECKS_DIR)/views_read_FF.log) || status=1; \
	grep '^views_read:' $(CHECKS_DIR)/views_read_FF.log || status=1; \
	$(call views_read_abstract,$(VIEW_DIR),$(CHECKS_DIR)/views_read_abstract.log) || status=1; \
	grep '^views_read:' $(CHECKS_DIR)/views_read_abstract.log || status=1; \
	exit $$status

# an abstract without the pin m_axis_tuser must fail, and so must one whose obstructions
# stop 0.409 um short of the north edge, and a fast model whose VDD is a signal input on
# the slow corner's voltage
VIEWS_READ_CASES = pin_removed north_open signal_supply

views-read-fails: scripts/views_read.tcl | $(CHECKS_DIR)
	for case in $(VIEWS_READ_CASES); do \
	  rm -rf $(CHECKS_DIR)/views_$$case; mkdir -p $(CHECKS_DIR)/views_$$case; \
	  cp $(addprefix $(VIEW_DIR)/,$(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib) $(CHECKS_DIR)/views_$$case/; \
	done
	sed -i '/^  PIN m_axis_tuser$$/,/^  END m_axis_tuser$$/d' $(CHECKS_DIR)/views_pin_removed/$(DESIGN).lef
	! grep -q 'PIN m_axis_tuser' $(CHECKS_DIR)/views_pin_removed/$(DESIGN).lef
	! $(call views_read_abstract,$(CHECKS_DIR)/views_pin_removed,$(CHECKS_DIR)/views_read_pin_removed.log)
	grep 'views_read: FAIL m_axis_tuser of $(DESIGN)_SS.lib is not a pin of $(DESIGN).lef' $(CHECKS_DIR)/views_read_pin_removed.log
	sed -i '/^  OBS$$/,/^  END$$/s/^\( *RECT .*\) 138.24 ;$$/\1 137.831 ;/' $(CHECKS_DIR)/views_north_open/$(DESIGN).lef
	grep -q 'RECT  0 0 217.296 137.831 ;' $(CHECKS_DIR)/views_north_open/$(DESIGN).lef
	! $(call views_read_abstract,$(CHECKS_DIR)/views_north_open,$(CHECKS_DIR)/views_read_north_open.log)
	for layer in M1 M2 M3 M4 M5 M6 M7; do \
	  grep "views_read: FAIL $$layer open from (0, 137.831) to (217.296, 138.24) um, 217.296 by 0.409 um along the north edge" \
	    $(CHECKS_DIR)/views_read_north_open.log || exit 1; \
	done
	sed -i -e 's/^    pg_pin (VDD) {$$/    pin("VDD") {/' -e 's/voltage_name : VDD;/direction : input;/' \
	  -e '/pg_type : primary_power;/d' -e 's/voltage_map (VDD, [0-9.]*);/voltage_map (VDD, 0.63);/' \
	  $(CHECKS_DIR)/views_signal_supply/$(DESIGN)_FF.lib
	! $(call views_read_abstract,$(CHECKS_DIR)/views_signal_supply,$(CHECKS_DIR)/views_read_signal_supply.log)
	grep 'views_read: FAIL supply VDD of $(DESIGN)_FF.lib has direction input, not power' $(CHECKS_DIR)/views_read_signal_supply.log
	grep 'views_read: FAIL VDD is a signal pin of $(DESIGN)_FF.lib' $(CHECKS_DIR)/views_read_signal_supply.log
	grep 'views_read: FAIL voltage_map VDD is 0.63 V in $(DESIGN)_FF.lib, 0.77 V in ' $(CHECKS_DIR)/views_read_signal_supply.log

# pin map of the committed abstract, for the integration notes
pin-table: views/$(DESIGN).lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef views/$(DESIGN).lef --output doc/integration_pins.rst
