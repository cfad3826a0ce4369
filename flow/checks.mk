CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)
FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))

.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails clock-report clock-report-fails loop-slack loop-slack-fails spares spares-fails

$(CHECKS_DIR):
	mkdir -p $@

# scan shift through every chain, on the placed netlist unless SCAN_NETLIST names another
SCAN_DB ?= $(BUILD_DIR)/place.odb
SCAN_NETLIST ?= $(CHECKS_DIR)/scan.v
SCAN_SPREAD ?= 1
SCAN_SHIFT = python3 scripts/scan_shift.py --spread $(SCAN_SPREAD) --liberty $(LIB_FILES) --lef $(LEF_FILES) --macro $(MACROS)

$(CHECKS_DIR)/scan.v: $(SCAN_DB) | $(CHECKS_DIR)
	echo 'read_db $(SCAN_DB); write_verilog $@' | $(CHECK_OPENROAD) > $(CHECKS_DIR)/scan_netlist.log 2>&1 \
	  || (tail -n 20 $(CHECKS_DIR)/scan_netlist.log; exit 1)

scan-shift: $(SCAN_NETLIST) scripts/scan_shift.py scripts/cell_models.py tests/scan/scan_shift_tb.sv | $(CHECKS_DIR)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan $(SCAN_NETLIST)

# a copy with the scan input of one flop cut must fail, in the trace and in simulation
scan-shift-fails: $(SCAN_NETLIST) scripts/scan_shift.py scripts/cell_models.py tests/scan/scan_shift_tb.sv | $(CHECKS_DIR)
	total=$$(grep -c '\.SI(' $(SCAN_NETLIST)); \
	awk -v cut=$$((total / 2)) '/\.SI\(/ && ++count == cut { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' \
	  $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_cut.v
	! $(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_cut $(CHECKS_DIR)/scan_cut.v > $(CHECKS_DIR)/scan_cut.log 2>&1
	grep 'scan_shift: FAIL chain [0-9] breaks after' $(CHECKS_DIR)/scan_cut.log
	grep -E 'scan_shift: FAIL chain [0-9] .* [1-9][0-9]* of [0-9]+ bits wrong' $(CHECKS_DIR)/scan_cut.log

# four-state reset on the synthesized netlist, and on the rtl where Icarus reads it
RESET_NETLIST ?= $(BUILD_DIR)/synth.v
RESET_X = MACRO_NAMES="$(MACROS)" RESET_X_WORK=$(CHECKS_DIR)/reset_x scripts/reset_x.sh

reset-x: $(RESET_NETLIST) scripts/reset_x.sh scripts/cell_models.py tests/reset_x/reset_x_tb.sv | $(CHECKS_DIR)
	$(RESET_X) --rtl $(RESET_NETLIST)

# without rst_n ever asserted the core outputs must read unknown
reset-x-fails: $(RESET_NETLIST) scripts/reset_x.sh scripts/cell_models.py tests/reset_x/reset_x_tb.sv | $(CHECKS_DIR)
	! $(RESET_X) $(RESET_NETLIST) +core_reset=0 > $(CHECKS_DIR)/reset_x_fails.log 2>&1
	grep 'reset_x: netlist rst_n never asserted' $(CHECKS_DIR)/reset_x_fails.log
	grep -E 'reset_x: netlist s_axis_tready is [xXzZ]' $(CHECKS_DIR)/reset_x_fails.log

# insertion, skew, stream port registers, slvt share and clock-path slew, one corner a session
DB ?= $(BUILD_DIR)/cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
clock_session = CLOCK_DB=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(3) $(MACRO_LIB_FILES)" CLOCK_SPEF=$(4) \
  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(5) 2>&1

clock-report: $(DB) scripts/clock_report.tcl $(FUNC_SDC) | $(CHECKS_DIR)
	status=0; \
	$(call clock_session,$(DB),slow,$(LIB_FILES),$(CLOCK_SPEF_SLOW),$(CHECKS_DIR)/clock_slow.log) || status=1; \
	grep '^clock_report:' $(CHECKS_DIR)/clock_slow.log || status=1; \
	$(call clock_session,$(DB),fast,$(FAST_LIB_FILES),$(CLOCK_SPEF_FAST),$(CHECKS_DIR)/clock_fast.log) || status=1; \
	grep '^clock_report:' $(CHECKS_DIR)/clock_fast.log || status=1; \
	exit $$status

# the placed database has no tree, so the clock port drives every sink and its slew is
# far over the clock-path limit
clock-report-fails: $(BUILD_DIR)/place.odb scripts/clock_report.tcl $(FUNC_SDC) | $(CHECKS_DIR)
	! $(call clock_session,$(BUILD_DIR)/place.odb,slow,$(LIB_FILES),,$(CHECKS_DIR)/clock_no_tree.log)
	grep 'clock_report: FAIL slow clock tree not built' $(CHECKS_DIR)/clock_no_tree.log
	grep 'clock_report: FAIL slow clock-path slew over' $(CHECKS_DIR)/clock_no_tree.log

# accumulate loop at the slow corner, on the final database and the sign-off extraction.
# Before those exist, an empty LOOP_SPEF estimates from placement and LOOP_CLOCK_TREE=0
# keeps the clocks ideal for a database without a tree. The result line says which.
SIGNOFF_DIR ?= build/signoff
LOOP_DB ?= $(BUILD_DIR)/final.odb
LOOP_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
LOOP_CLOCK_TREE ?= 1
loop_session = LOOP_DB=$(1) LOOP_SDC=$(2) LOOP_SPEF=$(3) LOOP_LIBS="$(LIB_FILES) $(MACRO_LIB_FILES)" \
  LOOP_CLOCK_TREE=$(LOOP_CLOCK_TREE) $(CHECK_OPENROAD) scripts/loop_slack.tcl > $(4) 2>&1

loop-slack: scripts/loop_slack.tcl $(FUNC_SDC) | $(CHECKS_DIR)
	status=0; \
	$(call loop_session,$(LOOP_DB),$(FUNC_SDC),$(LOOP_SPEF),$(CHECKS_DIR)/loop_slack.log) || status=1; \
	grep '^loop_slack:' $(CHECKS_DIR)/loop_slack.log || status=1; \
	exit $$status

# the loop must fail with the core clock at a quarter of its period, and without its extraction
loop-slack-fails: scripts/loop_slack.tcl $(FUNC_SDC) | $(CHECKS_DIR)
	sed '/create_clock -name clk /s/-period [0-9.]*/-period 222.222/' $(FUNC_SDC) > $(CHECKS_DIR)/loop_quarter_period.sdc
	grep -q 'create_clock -name clk -period 222.222' $(CHECKS_DIR)/loop_quarter_period.sdc
	! $(call loop_session,$(LOOP_DB),$(CHECKS_DIR)/loop_quarter_period.sdc,$(LOOP_SPEF),$(CHECKS_DIR)/loop_quarter_period.log)
	grep -E 'loop_slack: FAIL SS worst setup slack -[0-9.]+ ps is negative' $(CHECKS_DIR)/loop_quarter_period.log
	! $(call loop_session,$(LOOP_DB),$(FUNC_SDC),$(CHECKS_DIR)/missing.spef,$(CHECKS_DIR)/loop_no_spef.log)
	grep 'loop_slack: FAIL $(CHECKS_DIR)/missing.spef not found' $(CHECKS_DIR)/loop_no_spef.log

# spare groups of the final database against the plan
SPARE_DB ?= $(BUILD_DIR)/final.odb
spare_session = SPARE_DB=$(1) $(CHECK_OPENROAD) scripts/spare_report.tcl > $(2) 2>&1

spares: scripts/spare_report.tcl | $(CHECKS_DIR)
	status=0; \
	$(call spare_session,$(SPARE_DB),$(CHECKS_DIR)/spares.log) || status=1; \
	grep '^spares:' $(CHECKS_DIR)/spares.log || status=1; \
	exit $$status

# a copy without group 0, with a nand gate of group 3 removed and a flop of group 5 free
# to move must fail on each
spares-fails: scripts/spare_report.tcl | $(CHECKS_DIR)
	printf '%s\n' 'read_db $(SPARE_DB)' 'set block [ord::get_db_block]' \
	  'foreach net [$$block getNets] { if {[string match spare_g* [$$net getName]]} { $$net setDoNotTouch 0 } }' \
	  'foreach inst [$$block getInsts] { if {[string match spare_g00_* [$$inst getName]]} { $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst } }' \
	  '[$$block findInst spare_g03_nand2x1_1] setDoNotTouch 0' \
	  'odb::dbInst_destroy [$$block findInst spare_g03_nand2x1_1]' \
	  '[$$block findInst spare_g05_sdfhx1_1] setPlacementStatus PLACED' \
	  'write_db $(CHECKS_DIR)/spares_broken.odb' | $(CHECK_OPENROAD) > $(CHECKS_DIR)/spares_broken_write.log 2>&1
	! $(call spare_session,$(CHECKS_DIR)/spares_broken.odb,$(CHECKS_DIR)/spares_broken.log)
	grep 'spares: FAIL spare_g03 holds 1 of 2 NAND2x1_ASAP7_75t_L' $(CHECKS_DIR)/spares_broken.log
	grep 'spares: FAIL spare_g05_sdfhx1_1 is PLACED, not fixed' $(CHECKS_DIR)/spares_broken.log
	grep -E 'spares: FAIL reach [0-9.]+ um exceeds $(SPARE_REACH_UM) um' $(CHECKS_DIR)/spares_broken.log
