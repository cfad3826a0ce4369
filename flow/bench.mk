INVARIANTS_DIR = $(BUILD_DIR)/invariants
INVARIANTS_FAILS_DIR = $(BUILD_DIR)/invariants-fails
INVARIANTS_FILE = tb/mld_invariants.sv
INVARIANT_JOBS ?= 4
INVARIANT_SECONDS ?= 120

.PHONY: invariants invariants-fails

# bench as design.json gives it to the sign-off
design_key = $(shell python3 -c "import json; design = json.load(open('$(DESIGN_JSON)')); print($(1))" 2>/dev/null)
BENCH_TOP := $(call design_key,design['bench']['top'])
BENCH_FILES := $(call design_key,' '.join(design['bench']['files']))
BENCH_RUNS := $(call design_key,';'.join(design['bench']['plusargs']))
BENCH_PERIOD := $(call design_key,design['clocks'][0]['period_ns'])

# build flags of the sign-off's bench
BENCH_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module $(BENCH_TOP) -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
BENCH_COMPILE = make -s -f Vbench.mk -j $(INVARIANT_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
BENCH_RUN = prlimit --fsize=50000000 --core=0 --stack=1000000000

# A macro takes the model in models/ where there is one, else the kit's, whose write ORs
# the new word into the old one and is corrected here. The clock gate is the Liberty
# function of ICGx1 (latch open while CLK is low).
KIT_MACROS = $(foreach macro,$(MACROS),$(if $(wildcard models/$(macro).v),,$(macro)))
bench_models = $(foreach macro,$(MACROS),$(or $(wildcard models/$(macro).v),$(1)/$(macro).v)) $(1)/clock_gate.v

# build in folder $(1) from the rtl in folder $(2), invariants and the files $(3) bound in
define bench_build
( for tool in verilator make c++ python3 prlimit timeout; do \
    command -v $$tool > /dev/null || { echo "invariants: FAIL $$tool not found"; exit 1; }; \
  done; \
  [ -n "$(BENCH_TOP)" ] && [ -n "$(BENCH_FILES)" ] && [ -n "$(RTL_FILES)" ] || { echo "invariants: FAIL $(DESIGN_JSON) not read"; exit 1; }; \
  rm -rf $(1)/obj; \
  mkdir -p $(1); \
  for macro in $(KIT_MACROS); do \
    sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(PLATFORM_DIR)/verilog/$$macro.v > $(1)/$$macro.v \
      && ! grep -q '| (mem\[' $(1)/$$macro.v \
      || { echo "invariants: FAIL no corrected model of $$macro from $(PLATFORM_DIR)/verilog"; exit 1; }; \
  done; \
  printf '%s\n' \
    'module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
    '  logic enable_latched;' \
    '  always_latch if (!CLK) enable_latched = ENA | SE;' \
    '  assign GCLK = CLK & enable_latched;' \
    'endmodule' > $(1)/clock_gate.v; \
  echo "invariants: building the bench on $(2) in $(1)"; \
  $(BENCH_VERILATOR) --Mdir $(1)/obj -Itb -I$(2) -I. $(call bench_models,$(1)) \
    $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(BENCH_FILES) $(INVARIANTS_FILE) $(3) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; echo "invariants: FAIL verilator stopped, see $(1)/build.log"; exit 1; }; \
  MAKEFLAGS= $(BENCH_COMPILE) -C $(1)/obj > $(1)/compile.log 2>&1 \
    || { tail -n 20 $(1)/compile.log; echo "invariants: FAIL bench not compiled, see $(1)/compile.log"; exit 1; } )
endef

# Runs $(2) (plusargs, entries separated by semicolons) from the checkout's root, named as
# the sign-off names them. A run passes on a last line of BENCH PASS, exit status 0, and
# no error or failed assertion.
define bench_runs
( printf '%s\n' "$(2)" | tr ';' '\n' | grep . > $(1)/plusargs || { echo "invariants: FAIL no runs given"; exit 1; }; \
  rm -f $(1)/run.*; \
  xargs -d '\n' -P $(INVARIANT_JOBS) -I {} sh -c \
    'name=$$(printf %s "$$2" | tr -d + | tr " " ,); \
     timeout $(INVARIANT_SECONDS) $(BENCH_RUN) "$$1/obj/bench" +verilator+seed+1 $$2 +period_ns=$(BENCH_PERIOD) \
       > "$$1/run.$$name.log" 2>&1; \
     echo $$? > "$$1/run.$$name.status"' run "$(1)" {} < $(1)/plusargs; \
  total=0; \
  failed=0; \
  while IFS= read -r plusargs; do \
    name=$$(printf %s "$$plusargs" | tr -d + | tr ' ' ,); \
    log="$(1)/run.$$name.log"; \
    status=$$(cat "$(1)/run.$$name.status" 2>/dev/null || echo none); \
    fired=$$(grep -o 'Assertion failed in [^:]*' "$$log" 2>/dev/null | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
    last=$$(grep -v -e '^- ' -e '^ *$$' "$$log" 2>/dev/null | tail -n 1); \
    if [ -n "$$fired" ]; then \
      verdict="FAIL $$name, assertion $${fired% } fired"; \
    elif [ "$$status" = 124 ]; then \
      verdict="FAIL $$name, timed out after $(INVARIANT_SECONDS) s"; \
    elif ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' "$$log" 2>/dev/null; then \
      verdict="FAIL $$name, no verdict, exit status $$status"; \
    elif [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$$log"; then \
      verdict="FAIL $$name, bench failed, exit status $$status"; \
    else \
      verdict="PASS $$name"; \
    fi; \
    echo "invariants: $$verdict"; \
    total=$$((total + 1)); \
    case "$$verdict" in FAIL*) failed=$$((failed + 1)) ;; esac; \
  done < $(1)/plusargs; \
  if [ $$failed -ne 0 ]; then \
    echo "invariants: FAIL $$failed of $$total runs, logs in $(1)"; \
    exit 1; \
  fi; \
  echo "invariants: PASS $$total of $$total runs" )
endef

invariants:
	@$(call bench_build,$(INVARIANTS_DIR),rtl)
	@$(call bench_runs,$(INVARIANTS_DIR),$(BENCH_RUNS))

# Each patch in tests/mutants plants one fault in a copy of the rtl, and its assertion must
# fire in the run named with it. The bench alone lets the first four through.
MUTANT_RTL ?= rtl
MUTANT_PATCHES ?= tests/mutants
INVARIANT_MUTANTS ?= \
  coefficient_read_any_access:coefficient_port_read:+test=framing \
  beat_last_without_total:beat_flags_held:+test=workload \
  skid_user_without_beat:skid_held:+test=workload \
  credit_at_last_tap:last_taps_back_to_back:+test=backpressure \
  skid_from_output:skid_loaded:+test=backpressure \
  user_second_beat:first_beat_meets_empty:+test=backpressure \
  ready_from_request:apb_no_stale_ready:+test=registers \
  ready_stretched:apb_ready_in_access:+test=registers \
  clear_wins_saturated:saturated_set_wins:+test=framing,saturation \
  saturated_after_done:saturated_before_done:+test=workload \
  input_unqualified:saturation_in_swath:+test=framing,saturation

# Each fault of the bench's own APB master breaks one rule once, on the rtl as it is,
# in a workload run. Only this target compiles the file that makes them.
APB_FAULTS_FILE = tests/apb/mld_apb_faults.sv
APB_FAULTS ?= \
  setup_with_enable:apb_setup_first \
  setup_dropped:apb_access_follows_setup \
  enable_without_select:apb_enable_with_select \
  access_held:apb_access_ends \
  address_changed:apb_held_while_waiting

invariants-fails:
	@status=0; \
	for mutant in $(INVARIANT_MUTANTS); do \
	  name=$${mutant%%:*}; \
	  assertion=$${mutant#*:}; \
	  assertion=$${assertion%%:*}; \
	  runs=$${mutant##*:}; \
	  work=$(INVARIANTS_FAILS_DIR)/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r $(MUTANT_RTL) $$work/rtl; \
	  if ! patch -s --batch --forward -F 0 -p1 -d $$work < $(MUTANT_PATCHES)/$$name.patch > $$work/patch.log 2>&1; then \
	    echo "invariants-fails: FAIL $(MUTANT_PATCHES)/$$name.patch does not apply, see $$work/patch.log"; \
	    status=1; \
	    continue; \
	  fi; \
	  ( $(call bench_build,$$work,$$work/rtl) && $(call bench_runs,$$work,$$runs) ) > $$work/invariants.log 2>&1; \
	  result=$$?; \
	  grep '^invariants: ' $$work/invariants.log | grep -v 'building the bench'; \
	  if [ $$result -ne 0 ] \
	    && grep -q "^invariants: FAIL .*assertion .*$$assertion" $$work/invariants.log \
	    && grep -q "Assertion failed in .*\.$$assertion:" $$work/run.*.log; then \
	    echo "invariants-fails: $$name caught by $$assertion"; \
	  else \
	    echo "invariants-fails: FAIL $$name not caught by $$assertion, see $$work"; \
	    status=1; \
	  fi; \
	done; \
	if [ -n "$(strip $(APB_FAULTS))" ]; then \
	work=$(INVARIANTS_FAILS_DIR)/apb_faults; \
	rm -rf $$work; \
	mkdir -p $$work; \
	runs=$$(for fault in $(APB_FAULTS); do printf '+test=workload +apb_fault=%s;' $${fault%%:*}; done); \
	( $(call bench_build,$$work,rtl,$(APB_FAULTS_FILE)) && $(call bench_runs,$$work,$$runs) ) > $$work/invariants.log 2>&1; \
	grep '^invariants: ' $$work/invariants.log | grep -v 'building the bench'; \
	for fault in $(APB_FAULTS); do \
	  name=$${fault%%:*}; \
	  assertion=$${fault#*:}; \
	  run=test=workload,apb_fault=$$name; \
	  if grep -q "^invariants: FAIL $$run, assertion .*$$assertion" $$work/invariants.log \
	    && grep -q "Assertion failed in .*\.$$assertion:" $$work/run.$$run.log; then \
	    echo "invariants-fails: APB fault $$name caught by $$assertion"; \
	  else \
	    echo "invariants-fails: FAIL APB fault $$name not caught by $$assertion, see $$work"; \
	    status=1; \
	  fi; \
	done; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  echo "invariants-fails: FAIL"; \
	  exit 1; \
	fi; \
	echo "invariants-fails: PASS every mutant and APB fault caught"
