# full sign-off: every stage from the checkout to the final database, its views, the
# sign-off command and the project's own checks. Each run records its figures in
# runs/signoff.csv, which is committed with the run's record.

# the sign-off command refuses a folder that holds files of others, so the project's
# checks write beside it
SIGNOFF_CHECKS = $(SIGNOFF_DIR)-checks
SIGNOFF_STEPS = $(SIGNOFF_DIR)-steps
SIGNOFF_LOGS = $(LOG_DIR)/signoff.log $(foreach step,invariants scan_shift reset_x clock_report loop_slack spares views_check views_read,$(SIGNOFF_STEPS)/$(step).log)
SIGNOFF_VERDICTS = ^SIGNOFF |^[a-z_]+: (PASS|FAIL)|^loop_slack: SS worst|^views: (PASS|FAIL)|^views_read: (PASS|FAIL)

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

.PHONY: signoff
signoff: synth floorplan pdn place cts grt route eco final gds views $(BUILD_DIR)/pdn.def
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
