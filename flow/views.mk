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

.PHONY: views views-check views-check-fails

views: $(VIEW_FILES)
	ls -l $^

$(VIEW_DIR):
	mkdir -p $@

$(eval $(call inputs,views,flow/scripts/views.tcl $(FUNC_SDC) flow/config.mk flow/views.mk))

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_INPUT) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	$(call run_view,lef,view_lef)

$(VIEW_DIR)/$(DESIGN).spef: $(VIEW_INPUT) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	$(call run_view,spef,view_spef)

# asap7 has one set of extraction rules, so one spef serves both corners
$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUT) $(VIEW_PARASITICS) $(BUILD_DIR)/views.inputs | $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_CLOCK_TREE=$(VIEW_CLOCK_TREE) \
	  $(call run_view,liberty,view_liberty_$*)

# the mode constraints are copied as committed, with the written reason of every exception
# that write_sdc would drop. Read with clock_tree_built set, they propagate the clocks and
# count the port budgets from the register arrival of the netlist and spef they are read with.
$(VIEW_DIR)/%.sdc: flow/constraints/%.sdc | $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(VIEW_NETLIST) | $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_GDS) | $(VIEW_DIR)
	cp $< $@

# every view present and not empty, and the fast model faster than the slow one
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
	! $(call check_views,$(BUILD_DIR)/views_same_corner,$(LOG_DIR)/views_check_same_corner.log)
	grep 'views: FAIL $(DESIGN).lef is missing or empty' $(LOG_DIR)/views_check_same_corner.log
	grep 'views: FAIL $(DESIGN)_FF.lib has the delays of $(DESIGN)_SS.lib' $(LOG_DIR)/views_check_same_corner.log
	sed -i '/min_clock_tree_path/,/values/s/values("[^"]*")/values("0.0")/' $(BUILD_DIR)/views_same_corner/$(DESIGN)_FF.lib
	! $(call check_views,$(BUILD_DIR)/views_same_corner,$(LOG_DIR)/views_check_slow_output.log)
	grep -E 'views: FAIL [0-9]+ clock to output arcs no faster at FF' $(LOG_DIR)/views_check_slow_output.log
