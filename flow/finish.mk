# eco on the routed database, final views and gds

FINISH_SCRIPTS = $(BACKEND_SCRIPTS) flow/finish.mk

# repair on extracted parasitics, with margins for sign-off's own extraction
export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 10

# the final views take the eco's database unless FINAL_INPUT names another
export FINAL_INPUT ?= $(BUILD_DIR)/eco.odb

# the filler placer matches each gap to its neighbours' threshold implant, so every
# flavour in use needs its own fillers
export FILL_CELLS ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

.PHONY: eco final gds picture

eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/layout.png

$(eval $(call inputs,eco,flow/scripts/eco.tcl $(FINISH_SCRIPTS)))
$(eval $(call inputs,final,flow/scripts/final.tcl $(FINISH_SCRIPTS)))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/eco.inputs
	ECO_INPUT=$< ECO_SPEF=$(BUILD_DIR)/route.spef ECO_DRC_REPORT=$(BUILD_DIR)/route_drc.rpt \
	  $(call run_backend,eco,eco)

# the eco must stop on the router's markers when metal of another net is planted over a
# pin that it routes. The marker's report must name that metal, so that no other fault
# passes for it. It routes the whole block again, about 47 minutes at 4 threads.
ECO_MARKER_DIR = $(BUILD_DIR)/eco_marker
.PHONY: eco-fails
eco-fails: flow/scripts/eco.tcl tests/faults/eco_marker.tcl | $(LOG_DIR)
	rm -rf $(ECO_MARKER_DIR)
	mkdir -p $(ECO_MARKER_DIR)
	ECO_MARKER_INPUT=$(BUILD_DIR)/route.odb ECO_MARKER_OUTPUT=$(ECO_MARKER_DIR)/route.odb \
	  $(OPENROAD_BACKEND) tests/faults/eco_marker.tcl > $(LOG_DIR)/eco_marker.log 2>&1 \
	  || (tail -n 20 $(LOG_DIR)/eco_marker.log; exit 1)
	grep '^eco_marker:' $(LOG_DIR)/eco_marker.log
	! BUILD_DIR=$(ECO_MARKER_DIR) ECO_INPUT=$(ECO_MARKER_DIR)/route.odb ECO_SPEF=$(BUILD_DIR)/route.spef \
	  ECO_DRC_REPORT=$(BUILD_DIR)/route_drc.rpt $(OPENROAD_BACKEND) flow/scripts/eco.tcl \
	  > $(LOG_DIR)/eco_marker_route.log 2>&1
	grep -E 'eco: the router left [1-9][0-9]* markers' $(LOG_DIR)/eco_marker_route.log
	grep -m 1 'net:planted_metal' $(ECO_MARKER_DIR)/eco_drc.rpt
	test -f $(ECO_MARKER_DIR)/eco_markers.odb

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(FINAL_INPUT) $(BUILD_DIR)/final.inputs
	$(call run_backend,final,final)

# the fakerams have no layout in the kit and stay empty
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/scripts/gds.py $(LAYER_MAP)
	$(PYTHON_EXE) flow/scripts/gds.py --def $< --top $(DESIGN) --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(KIT_GDS) --allow-empty 'fake(ram|regfile).*' \
	  --output $@ > $(LOG_DIR)/gds.log 2>&1 || (tail -n 20 $(LOG_DIR)/gds.log; exit 1)
	tail -n 1 $(LOG_DIR)/gds.log

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py --gds $< --def $(BUILD_DIR)/final.def \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --output $@

# metal-only change with the spares on a copy of the final database: the change file
# connects spare inputs to existing nets, and only the touched nets are routed again
SPARE_ECO_INPUT ?= $(BUILD_DIR)/final.odb
SPARE_CHANGE ?= eco/spare_trial.tcl
SPARE_ECO_DIR ?= $(BUILD_DIR)/spare-trial

.PHONY: spare-eco
spare-eco: $(SPARE_ECO_DIR)/final.gds

$(SPARE_ECO_DIR)/final.odb $(SPARE_ECO_DIR)/final.def $(SPARE_ECO_DIR)/final.v &: $(SPARE_ECO_INPUT) $(SPARE_CHANGE) flow/scripts/spare_eco.tcl $(FINISH_SCRIPTS)
	mkdir -p $(SPARE_ECO_DIR)/logs
	BUILD_DIR=$(SPARE_ECO_DIR) SPARE_ECO_INPUT=$(SPARE_ECO_INPUT) SPARE_CHANGE=$(SPARE_CHANGE) \
	  $(OPENROAD_BACKEND) flow/scripts/spare_eco.tcl > $(SPARE_ECO_DIR)/logs/spare_eco.log 2>&1 \
	  || (tail -n 20 $(SPARE_ECO_DIR)/logs/spare_eco.log; exit 1)
	grep '^spare_eco:\|^stage spare_eco' $(SPARE_ECO_DIR)/logs/spare_eco.log

$(SPARE_ECO_DIR)/final.gds: $(SPARE_ECO_DIR)/final.def flow/scripts/gds.py $(LAYER_MAP)
	$(PYTHON_EXE) flow/scripts/gds.py --def $< --top $(DESIGN) --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(KIT_GDS) --allow-empty 'fake(ram|regfile).*' \
	  --output $@ > $(SPARE_ECO_DIR)/logs/gds.log 2>&1 || (tail -n 20 $(SPARE_ECO_DIR)/logs/gds.log; exit 1)
	tail -n 1 $(SPARE_ECO_DIR)/logs/gds.log
