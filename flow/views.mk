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
# hold at FF; then the abstract against both timing models, pin by pin
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
VIEWS_TOLERANCE_PS ?= 1
views_read_timing = VIEWS_READ=timing VIEWS_DIR=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(3) $(MACRO_LIB_FILES)" \
  VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
  sta -no_init -exit scripts/views_read.tcl > $(4) 2>&1
views_read_abstract = VIEWS_READ=abstract VIEWS_DIR=$(1) $(CHECK_OPENROAD) scripts/views_read.tcl > $(2) 2>&1

views-read: scripts/views_read.tcl | $(CHECKS_DIR)
	status=0; \
	$(call views_read_timing,$(VIEW_DIR),SS,$(LIB_FILES),$(CHECKS_DIR)/views_read_SS.log) || status=1; \
	grep '^views_read:' $(CHECKS_DIR)/views_read_SS.log || status=1; \
	$(call views_read_timing,$(VIEW_DIR),FF,$(FAST_LIB_FILES),$(CHECKS_DIR)/views_read_FF.log) || status=1; \
	grep '^views_read:' $(CHECKS_DIR)/views_read_FF.log || status=1; \
	$(call views_read_abstract,$(VIEW_DIR),$(CHECKS_DIR)/views_read_abstract.log) || status=1; \
	grep '^views_read:' $(CHECKS_DIR)/views_read_abstract.log || status=1; \
	exit $$status

# an abstract without the pin m_axis_tuser must fail
views-read-fails: scripts/views_read.tcl | $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/views_pin_removed
	mkdir -p $(CHECKS_DIR)/views_pin_removed
	cp $(addprefix $(VIEW_DIR)/,$(DESIGN)_SS.lib $(DESIGN)_FF.lib) $(CHECKS_DIR)/views_pin_removed/
	sed '/^  PIN m_axis_tuser$$/,/^  END m_axis_tuser$$/d' $(VIEW_DIR)/$(DESIGN).lef > $(CHECKS_DIR)/views_pin_removed/$(DESIGN).lef
	! grep -q 'PIN m_axis_tuser' $(CHECKS_DIR)/views_pin_removed/$(DESIGN).lef
	! $(call views_read_abstract,$(CHECKS_DIR)/views_pin_removed,$(CHECKS_DIR)/views_read_pin_removed.log)
	grep 'views_read: FAIL m_axis_tuser of $(DESIGN)_SS.lib is not a pin of $(DESIGN).lef' $(CHECKS_DIR)/views_read_pin_removed.log

# pin map of the committed abstract, for the integration notes
pin-table: views/$(DESIGN).lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef views/$(DESIGN).lef --output doc/integration_pins.rst
