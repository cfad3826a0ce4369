# full sign-off. make signoff builds the base stages to the final database and stops
# unless it is release 1.1's. It then makes the change on it and runs the sign-off command
# with the change's configuration and the project's own checks on the changed layout.
# make signoff-base signs off the base's own layout. Each run records its figures in
# runs/signoff.csv, which is committed with the run's record.

# the sign-off command refuses a folder that holds files of others, so the project's
# checks write beside it
SIGNOFF_CHECKS = $(SIGNOFF_DIR)-checks
SIGNOFF_STEPS = $(SIGNOFF_DIR)-steps
SIGNOFF_LOGS = $(LOG_DIR)/signoff.log $(foreach step,invariants scan_shift reset_x clock_report loop_slack spares views_check views_read,$(SIGNOFF_STEPS)/$(step).log)
SIGNOFF_VERDICTS = ^SIGNOFF |^[a-z_]+: (PASS|FAIL)|^loop_slack: SS worst|^views: (PASS|FAIL)|^views_read: (PASS|FAIL)|^drc_windows: [0-9]+ (windows read|nets reworked)

# a step's output goes to the screen and its log, and the log ends with its exit status,
# so that one failing step does not stop the others. The folder is made on the same line
# because make -n runs the lines that call make.
logged = mkdir -p $(dir $(2)) && { $(1); echo "exit $$?"; } 2>&1 | tee $(2)

# verdicts of the step logs $(1) into the summary $(2), with sign-off itself, whose log is
# the first, at PASS or OPEN (open items stand in signoff/pending)
define signoff_summary
status=0; \
{ \
  for log in $(1); do \
    grep -a -E '$(SIGNOFF_VERDICTS)' $$log || { echo "$$log: no verdict line"; status=1; }; \
    tail -n 1 $$log | grep -qx 'exit 0' || { echo "$$log: $$(tail -n 1 $$log)"; status=1; }; \
  done; \
  grep -qE '^SIGNOFF (PASS|OPEN)( |$$)' $(firstword $(1)) || { echo "sign-off verdict is not PASS or OPEN"; status=1; }; \
} > $(2); \
cat $(2); \
exit $$status
endef

.PHONY: signoff signoff-base
signoff-base: synth floorplan pdn place cts grt route eco final gds views $(BUILD_DIR)/pdn.def
	mkdir -p $(SIGNOFF_STEPS)
	python3 scripts/bump_sources.py --def $(BUILD_DIR)/pdn.def --output $(SIGNOFF_STEPS)/sources.toml
	cmp $(SIGNOFF_STEPS)/sources.toml signoff/mld.sources.toml
	$(call logged,$(SIGNOFF) --out $(SIGNOFF_DIR) -j 8 --record,$(LOG_DIR)/signoff.log)

	$(call logged,$(MAKE) invariants,$(SIGNOFF_STEPS)/invariants.log)
	$(call logged,$(MAKE) scan-shift CHECKS_DIR=$(SIGNOFF_CHECKS) SCAN_DB=$(BUILD_DIR)/final.odb,$(SIGNOFF_STEPS)/scan_shift.log)
	$(call logged,$(MAKE) reset-x CHECKS_DIR=$(SIGNOFF_CHECKS) RESET_NETLIST=$(BUILD_DIR)/final.v,$(SIGNOFF_STEPS)/reset_x.log)
	$(call logged,$(MAKE) clock-report CHECKS_DIR=$(SIGNOFF_CHECKS) DB=$(BUILD_DIR)/final.odb \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/SS.spef CLOCK_SPEF_FAST=$(SIGNOFF_DIR)/parasitics/FF.spef,$(SIGNOFF_STEPS)/clock_report.log)
	$(call logged,$(MAKE) loop-slack CHECKS_DIR=$(SIGNOFF_CHECKS) LOOP_DB=$(BUILD_DIR)/final.odb \
	  LOOP_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef LOOP_CLOCK_TREE=1,$(SIGNOFF_STEPS)/loop_slack.log)
	$(call logged,$(MAKE) spares CHECKS_DIR=$(SIGNOFF_CHECKS) SPARE_DB=$(BUILD_DIR)/final.odb,$(SIGNOFF_STEPS)/spares.log)
	$(call logged,$(MAKE) views-check,$(SIGNOFF_STEPS)/views_check.log)
	$(call logged,$(MAKE) views-read CHECKS_DIR=$(SIGNOFF_CHECKS),$(SIGNOFF_STEPS)/views_read.log)

	$(call signoff_summary,$(SIGNOFF_LOGS),$(SIGNOFF_STEPS)/summary.txt)

# the change's sign-off writes into folders of its own, and the project's checks read the
# changed layout, netlist and views
ECO_SIGNOFF_DIR ?= $(SIGNOFF_DIR)-eco
# the change adds one flip-flop to each of chains 5 and 6, beside the register block;
# chain 0, one shorter than the rest, lies in the west quarter of the core, away from
# every spare group there, so the clk chains end at 1279 to 1281 flops (doc/spec.rst,
# Saturation status). The longest, 1281, is the least that seven chains of 8961 allow.
ECO_SCAN_SPREAD = 2
ECO_SIGNOFF_CHECKS = $(ECO_SIGNOFF_DIR)-checks
ECO_SIGNOFF_STEPS = $(ECO_SIGNOFF_DIR)-steps
ECO_SIGNOFF_LOGS = $(ECO_DIR)/logs/signoff.log $(foreach step,base_check eco_nets invariants scan_shift reset_x clock_report loop_slack spares eco_paths drc_windows eco_taps views_check views_read,$(ECO_SIGNOFF_STEPS)/$(step).log)

signoff: synth floorplan pdn place cts grt route eco final $(BUILD_DIR)/pdn.def
	$(call logged,$(MAKE) base-check,$(ECO_SIGNOFF_STEPS)/base_check.log)
	@tail -n 1 $(ECO_SIGNOFF_STEPS)/base_check.log | grep -qx 'exit 0' \
	  || { echo "signoff: $(BUILD_DIR)/final.odb is not release 1.1's final database, so the change is not made"; exit 1; }
	$(call logged,$(MAKE) eco-nets eco-nets-fails,$(ECO_SIGNOFF_STEPS)/eco_nets.log)
	$(MAKE) eco-src eco-synth eco-views eco-picture
	python3 scripts/bump_sources.py --def $(BUILD_DIR)/pdn.def --output $(ECO_SIGNOFF_STEPS)/sources.toml
	cmp $(ECO_SIGNOFF_STEPS)/sources.toml signoff/mld.sources.toml
	$(call logged,$(ECO_SIGNOFF) --out $(ECO_SIGNOFF_DIR) -j 8 --record,$(ECO_DIR)/logs/signoff.log)

	$(call logged,$(MAKE) eco-invariants,$(ECO_SIGNOFF_STEPS)/invariants.log)
	$(call logged,$(MAKE) scan-shift CHECKS_DIR=$(ECO_SIGNOFF_CHECKS) SCAN_DB=$(ECO_DIR)/final.odb SCAN_SPREAD=$(ECO_SCAN_SPREAD),$(ECO_SIGNOFF_STEPS)/scan_shift.log)
	$(call logged,$(MAKE) reset-x CHECKS_DIR=$(ECO_SIGNOFF_CHECKS) RESET_NETLIST=$(ECO_DIR)/final.v,$(ECO_SIGNOFF_STEPS)/reset_x.log)
	$(call logged,$(MAKE) clock-report CHECKS_DIR=$(ECO_SIGNOFF_CHECKS) DB=$(ECO_DIR)/final.odb \
	  CLOCK_SPEF_SLOW=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef CLOCK_SPEF_FAST=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef,$(ECO_SIGNOFF_STEPS)/clock_report.log)
	$(call logged,$(MAKE) loop-slack CHECKS_DIR=$(ECO_SIGNOFF_CHECKS) LOOP_DB=$(ECO_DIR)/final.odb \
	  LOOP_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef LOOP_CLOCK_TREE=1,$(ECO_SIGNOFF_STEPS)/loop_slack.log)
	$(call logged,$(MAKE) spares CHECKS_DIR=$(ECO_SIGNOFF_CHECKS) SPARE_DB=$(ECO_DIR)/final.odb,$(ECO_SIGNOFF_STEPS)/spares.log)
	$(call logged,$(MAKE) -j 4 eco-paths ECO_PATHS_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics,$(ECO_SIGNOFF_STEPS)/eco_paths.log)
	$(call logged,$(MAKE) eco-drc-windows ECO_DRC_DIR=$(ECO_SIGNOFF_DIR)/drc,$(ECO_SIGNOFF_STEPS)/drc_windows.log)
	$(call logged,$(MAKE) eco-taps,$(ECO_SIGNOFF_STEPS)/eco_taps.log)
	$(call logged,$(MAKE) views-check VIEW_DIR=$(ECO_DIR)/views LOG_DIR=$(ECO_DIR)/logs,$(ECO_SIGNOFF_STEPS)/views_check.log)
	$(call logged,$(MAKE) views-read CHECKS_DIR=$(ECO_SIGNOFF_CHECKS) VIEW_DIR=$(ECO_DIR)/views \
	  SIGNOFF_DIR=$(ECO_SIGNOFF_DIR),$(ECO_SIGNOFF_STEPS)/views_read.log)

	$(call signoff_summary,$(ECO_SIGNOFF_LOGS),$(ECO_SIGNOFF_STEPS)/summary.txt)
