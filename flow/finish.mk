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

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(FINAL_INPUT) $(BUILD_DIR)/final.inputs
	$(call run_backend,final,final)

# the fakerams have no layout in the kit and stay empty
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/scripts/gds.py $(LAYER_MAP)
	$(PYTHON_EXE) flow/scripts/gds.py --def $< --top $(DESIGN) --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(KIT_GDS) --allow-empty 'fake(ram|regfile).*' \
	  --output $@ > $(LOG_DIR)/gds.log 2>&1 || (tail -n 20 $(LOG_DIR)/gds.log; exit 1)
	tail -n 1 $(LOG_DIR)/gds.log

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.gds flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py --gds $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --output $@
