# clock tree, routing and final views, after place.odb

# a fixed thread count, so that runs repeat exactly
export BACKEND_THREADS ?= 8
OPENROAD_BACKEND = openroad -no_init -exit -threads $(BACKEND_THREADS)
run_backend = $(OPENROAD_BACKEND) flow/scripts/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 || (tail -n 20 $(LOG_DIR)/$(2).log; exit 1)
BACKEND_SCRIPTS = flow/scripts/corners.tcl $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk flow/backend.mk

# clock tree: an H-tree trunk to a grid of taps, gates cloned at the taps
export CTS_INPUT ?= $(BUILD_DIR)/place.odb
export CLOCK_TAP_COLUMNS ?= 4
export CLOCK_TAP_ROWS ?= 4
export CLOCK_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
# the first level's whole H behind one buffer saw 60 ps of slew at its ends at SS after
# routing, and an x24 buffer there still 69 ps at global route, so its two halves get a
# buffer each
export CLOCK_TRUNK_LEVELS ?= 0 1 2
# the 145 um of minimum-width wire from the clock pin to the centre buffer take a repeater,
# which keeps that buffer's input under the 60 ps clock-path limit at SS; one buffer alone
# leaves it just over
export CLOCK_TRUNK_SPACING ?= 100
export CLOCK_TRUNK_LAYERS ?= M6-M7
export CLOCK_GATE_MIN_SINKS ?= 8
export CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFER ?= BUFx4f_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER ?= BUFx6f_ASAP7_75t_SL
export CTS_BUFFER ?= BUFx12_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP ?= 20
export CLOCK_SKEW_TARGET ?= 40
export CLOCK_MACRO_ADVANCE ?= 20
export CLOCK_LEAF_OFFSET_UM ?= 10
export CLOCK_REACH_UM ?= 80
export CLOCK_SLEW_LIMIT ?= 60
export HOLD_MARGIN ?= 10

# routing
export ROUTING_LAYER_ADJUSTMENT ?= 0.25

.PHONY: cts grt route

cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb

$(eval $(call inputs,cts,flow/scripts/cts.tcl $(BACKEND_SCRIPTS)))
$(eval $(call inputs,grt,flow/scripts/route.tcl $(BACKEND_SCRIPTS)))
$(eval $(call inputs,route,flow/scripts/route.tcl $(BACKEND_SCRIPTS)))

$(BUILD_DIR)/cts.odb: $(CTS_INPUT) $(BUILD_DIR)/cts.inputs
	$(call run_backend,cts,cts)

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/grt.inputs
	ROUTE_STEP=global ROUTE_INPUT=$< $(call run_backend,route,grt)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/grt.odb $(BUILD_DIR)/route.inputs
	ROUTE_STEP=detailed ROUTE_INPUT=$< $(call run_backend,route,route)
