# release 1.2, a metal-only change on the base's final database. The changed rtl and
# bench are patches applied to a copy, so that the base stages and their inputs stay as
# they are.

ECO_JSON = eco/design.json
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_CHANGE ?= eco/saturated.tcl
ECO_SRC = $(BUILD_DIR)/eco-src
ECO_SYNTH_DIR = $(BUILD_DIR)/eco-synth
ECO_DIR = $(BUILD_DIR)/eco
ECO_SIGNOFF = signoff run signoff/eco/mld.toml

.PHONY: eco-src eco-synth base-check base-check-fails eco-final eco-gds eco-views eco-views-commit eco-invariants

# patched copy of rtl/ and tb/
eco-src: $(ECO_SRC)/patch.log

# a missing patch stops here, before any copy is made
$(eval $(call inputs,eco-src,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(sort $(wildcard rtl/* tb/*))))
$(BUILD_DIR)/eco-src.inputs: | $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

$(ECO_SRC)/patch.log: $(BUILD_DIR)/eco-src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do \
	  echo "eco-src: $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -F 0 -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done > $(ECO_SRC)/patch.new 2>&1 || { cat $(ECO_SRC)/patch.new; exit 1; }
	mv $(ECO_SRC)/patch.new $@
	cat $@

# the change's design file, which the sign-off reads too, must name this copy
eco_sources = python3 -c "import json, sys; design = json.load(open('$(ECO_JSON)')); \
  stray = [name for name in design['files'] + design['bench']['files'] if not name.startswith('$(ECO_SRC)/')]; \
  sys.exit('$(1): $(ECO_JSON) reads %d files outside $(ECO_SRC), the first %s' % (len(stray), stray[0]) if stray else 0)"

# the changed rtl through the base's synthesis script and settings, for equiv
eco-synth: eco-src
	@$(call eco_sources,eco-synth)
	$(MAKE) synth BUILD_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_JSON)

# the base's final database against the sum of release 1.1's
BASE_ODB ?= $(BUILD_DIR)/final.odb
BASE_MD5 = eco/base_final.md5

define base_check
committed=$$(grep -v '^#' $(BASE_MD5) | awk 'NF { print $$1; exit }'); \
[ -n "$$committed" ] || { echo "base_check: FAIL no sum in $(BASE_MD5)"; exit 1; }; \
[ -f $(1) ] || { echo "base_check: FAIL $(1) not found"; exit 1; }; \
built=$$(md5sum $(1) | cut -d ' ' -f 1); \
echo "base_check: committed $$committed ($(BASE_MD5))"; \
echo "base_check: built     $$built ($(1))"; \
[ "$$built" = "$$committed" ] || { echo "base_check: FAIL $(1) differs from the committed sum"; exit 1; }; \
echo "base_check: PASS $(1) has the committed sum"
endef

base-check:
	@$(call base_check,$(BASE_ODB))

# the base's placed database must fail
base-check-fails: $(BUILD_DIR)/place.odb | $(LOG_DIR)
	! ( $(call base_check,$(BUILD_DIR)/place.odb) ) > $(LOG_DIR)/base_check_fails.log 2>&1
	cat $(LOG_DIR)/base_check_fails.log
	grep -q 'base_check: FAIL $(BUILD_DIR)/place.odb differs from the committed sum' $(LOG_DIR)/base_check_fails.log

# the change with the spare-eco stage of flow/finish.mk, on the base's final database
# once it has passed the check
ECO_STAGE = SPARE_CHANGE=$(ECO_CHANGE) SPARE_ECO_INPUT=$(BUILD_DIR)/final.odb SPARE_ECO_DIR=$(ECO_DIR)

eco-final: $(BUILD_DIR)/final.odb
	@$(call base_check,$(BUILD_DIR)/final.odb)
	$(MAKE) $(ECO_DIR)/final.odb $(ECO_STAGE)

eco-gds: eco-final
	$(MAKE) $(ECO_DIR)/final.gds $(ECO_STAGE)

# hand-off views of the changed layout, with the rules of flow/views.mk
ECO_VIEWS = VIEW_DIR=$(ECO_DIR)/views VIEW_INPUT=$(ECO_DIR)/final.odb VIEW_NETLIST=$(ECO_DIR)/final.v \
  VIEW_GDS=$(ECO_DIR)/final.gds LOG_DIR=$(ECO_DIR)/logs

eco-views: eco-gds
	$(MAKE) views $(ECO_STAGE) $(ECO_VIEWS)

eco-views-commit: eco-views
	mkdir -p views/eco
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/eco/

# bound invariants with the changed rtl and bench
eco-invariants: eco-src
	@$(call eco_sources,eco-invariants)
	$(MAKE) invariants DESIGN_JSON=$(ECO_JSON) INVARIANTS_DIR=$(BUILD_DIR)/eco-invariants \
	  INVARIANTS_FILE=$(ECO_SRC)/tb/mld_invariants.sv

# worst slack of the change's new paths in both modes at both corners, from the change
# stage's own extraction unless ECO_PATHS_SPEF_DIR names the sign-off's parasitics
ECO_PATHS_SPEF_DIR ?=
ECO_PATHS_RUNS = $(foreach corner,SS FF,$(foreach mode,func shift,eco-paths-$(corner)-$(mode)))
.PHONY: eco-paths $(ECO_PATHS_RUNS)
eco-paths: $(ECO_PATHS_RUNS)
	cat $(foreach run,$(ECO_PATHS_RUNS),$(ECO_DIR)/$(run).log) | grep '^eco_paths:'
	! cat $(foreach run,$(ECO_PATHS_RUNS),$(ECO_DIR)/$(run).log) | grep -q '^eco_paths: FAIL'
	figures=$$(cat $(foreach run,$(ECO_PATHS_RUNS),$(ECO_DIR)/$(run).log) | grep -c '^eco_paths: .* slack '); \
	  [ $$figures -eq 16 ] || { echo "eco_paths: FAIL $$figures of 16 figures"; exit 1; }; \
	  echo "eco_paths: PASS 16 figures from $(words $(ECO_PATHS_RUNS)) sessions"

$(ECO_PATHS_RUNS): eco-paths-%: scripts/eco_paths.tcl
	corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	ECO_PATHS_DB=$(ECO_DIR)/final.odb ECO_PATHS_CORNER=$$corner ECO_PATHS_MODE=$$mode \
	ECO_PATHS_SDC=flow/constraints/mld_$$mode.sdc ECO_PATHS_CHANGE=$(ECO_CHANGE) \
	ECO_PATHS_SPEF=$(if $(ECO_PATHS_SPEF_DIR),$(ECO_PATHS_SPEF_DIR)/$$corner.spef,$(ECO_DIR)/final.spef) \
	ECO_PATHS_LIBS="$(LIB_FILES) $(MACRO_LIB_FILES)" \
	  openroad -no_init -exit -threads 2 scripts/eco_paths.tcl > $(ECO_DIR)/eco-paths-$*.log 2>&1 \
	  || (tail -n 20 $(ECO_DIR)/eco-paths-$*.log; exit 1)

# layout picture of the changed layout: spare groups in black, the change's cells in red
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/layout.png
$(ECO_DIR)/layout.png: $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_CHANGE) flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py --gds $(ECO_DIR)/final.gds --def $(ECO_DIR)/final.def \
	  --change $(ECO_CHANGE) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --output $@

# the nets that the change taps by name carry the functions that it names them for, in
# the base's final netlist; a change file that names a wrong net must fail
.PHONY: eco-nets eco-nets-fails
eco-nets: scripts/eco_nets.py $(ECO_CHANGE) | $(LOG_DIR)
	python3 scripts/eco_nets.py --netlist $(BUILD_DIR)/final.v --check $(ECO_CHANGE) \
	  --cache $(LOG_DIR)/eco_nets.pkl > $(LOG_DIR)/eco_nets.log 2>&1 || { cat $(LOG_DIR)/eco_nets.log; exit 1; }
	grep 'eco_nets: PASS' $(LOG_DIR)/eco_nets.log

eco-nets-fails: scripts/eco_nets.py $(ECO_CHANGE) | $(LOG_DIR)
	sed 's/^set high0 _045015_/set high0 _044940_/' $(ECO_CHANGE) > $(LOG_DIR)/eco_nets_wrong.tcl
	! python3 scripts/eco_nets.py --netlist $(BUILD_DIR)/final.v --check $(LOG_DIR)/eco_nets_wrong.tcl \
	  --cache $(LOG_DIR)/eco_nets.pkl > $(LOG_DIR)/eco_nets_wrong.log 2>&1
	grep -q 'eco_nets: FAIL high0 = _044940_ does not carry high0' $(LOG_DIR)/eco_nets_wrong.log
	echo "eco_nets_fails: PASS a change file that names a wrong net fails ($(LOG_DIR)/eco_nets_wrong.log)"

# the sign-off DRC's windows against the wire boxes of the nets that the change routed,
# and against the changed shapes of nets that the router reworked besides (base DEF)
.PHONY: eco-drc-windows
ECO_DRC_DIR ?= $(SIGNOFF_DIR)-eco/drc
eco-drc-windows: scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py --drc $(ECO_DRC_DIR) --log $(ECO_DIR)/logs/spare_eco.log \
	  --def $(ECO_DIR)/final.def --base-def $(BUILD_DIR)/final.def

# base paths through the tapped nets, on the base and on the changed layout, at SS for
# setup and FF for hold in the functional mode: a base path whose slack moves because a
# spare input loads its net shows here with the amount
ECO_TAPS = $$(sed -n 's/^spare_eco: before \([^ ]*\) .*/\1/p' $(ECO_DIR)/logs/spare_eco.log)
.PHONY: eco-taps
eco-taps: scripts/eco_paths.tcl
	for corner in SS FF; do \
	  for side in base eco; do \
	    if [ $$side = base ]; then db=$(BUILD_DIR)/final.odb; spef=$(BUILD_DIR)/final.spef; \
	    else db=$(ECO_DIR)/final.odb; spef=$(ECO_DIR)/final.spef; fi; \
	    ECO_PATHS_DB=$$db ECO_PATHS_CORNER=$$corner ECO_PATHS_MODE=func ECO_PATHS_SDC=$(FUNC_SDC) \
	    ECO_PATHS_CHANGE=$(ECO_CHANGE) ECO_PATHS_SPEF=$$spef ECO_PATHS_TAPS="$(ECO_TAPS)" \
	    ECO_PATHS_LIBS="$(LIB_FILES) $(MACRO_LIB_FILES)" \
	      openroad -no_init -exit -threads 2 scripts/eco_paths.tcl > $(ECO_DIR)/eco-taps-$$side-$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	python3 scripts/eco_taps.py --base $(ECO_DIR)/eco-taps-base-SS.log $(ECO_DIR)/eco-taps-base-FF.log \
	  --changed $(ECO_DIR)/eco-taps-eco-SS.log $(ECO_DIR)/eco-taps-eco-FF.log

# the new bound assertions on scratch faults of the changed rtl: each patch in
# tests/mutants/eco plants one fault in a copy of build/mld/eco-src/rtl, and its assertion
# must fire in the run named with it
ECO_RTL_NAMES = $(shell python3 -c "import json; print(' '.join(name.replace('$(ECO_SRC)/', '') for name in json.load(open('$(ECO_JSON)'))['files']))")
ECO_INVARIANT_MUTANTS = \
  clear_wins_saturated:saturated_set_wins:+test=framing,saturation \
  saturated_after_done:saturated_before_done:+test=workload \
  input_unqualified:saturation_in_swath:+test=framing,saturation
.PHONY: eco-invariants-fails
eco-invariants-fails: eco-src
	@$(call eco_sources,eco-invariants-fails)
	$(MAKE) invariants-fails DESIGN_JSON=$(ECO_JSON) RTL_FILES="$(ECO_RTL_NAMES)" \
	  INVARIANTS_FILE=$(ECO_SRC)/tb/mld_invariants.sv INVARIANTS_FAILS_DIR=$(BUILD_DIR)/eco-invariants-fails \
	  MUTANT_RTL=$(ECO_SRC)/rtl MUTANT_PATCHES=tests/mutants/eco INVARIANT_MUTANTS="$(ECO_INVARIANT_MUTANTS)" APB_FAULTS=
