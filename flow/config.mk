# design
export DESIGN ?= mld
export DESIGN_JSON ?= design.json
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FUNC_SDC = flow/constraints/$(DESIGN)_func.sdc
export SHIFT_SDC = flow/constraints/$(DESIGN)_shift.sdc

# libraries at the slow corner, lvt first
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST = LVT RVT SLVT
export LIB_FILES = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# the inverter and buffer library goes last: named first, it is dropped from the library
# that yosys merges for abc, which then stops with status B
export LOGIC_LIB_FILES = $(foreach group,SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122,\
  $(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export SEQ_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram_256x128 fakeram7_128x64
export MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export LEF_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
export ABC_DELAY_PS ?= 888
# abc crashes on a dont-use pattern that matches none of the logic cells it is given
export DONT_USE_LOGIC = *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE_CELLS = $(DONT_USE_LOGIC) SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
export TIEHI_CELL = TIEHIx1_ASAP7_75t_L
export TIELO_CELL = TIELOx1_ASAP7_75t_L
export BUFFER_CELL = BUFx2_ASAP7_75t_L

# floorplan. The outline was derived at RTL freeze from 8,291 um2 of cells and 6,962 um2
# of macros at 54% and an aspect of 1.6 (doc/spec.rst, Floorplan), and stays fixed.
export CORE_WIDTH ?= 212.976
export CORE_HEIGHT ?= 132.84
export CORE_MARGIN ?= 2.16
export MACRO_HALO ?= 2.0
export BANK_CHANNEL ?= 12.96
export REORDER_CHANNEL ?= 8.64
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# power grid
export SUPPLY_PIN_LAYER = M9
export MESH_PITCH ?= 10.8
export MESH_WIDTH ?= 1.6

# scan
export SCAN_CORE_CHAINS = 7
export SCAN_APB_CHAINS = 1

# placement
export PLACE_DENSITY ?= 0.62

# spare groups, as doc/spec.rst plans them. The stage plans a reach 2 um inside the
# limit, for the legalizer's moves.
export SPARE_REACH_UM ?= 30
export SPARE_PLAN_REACH_UM ?= 28
export SPARE_SEED_COLUMNS ?= 4
export SPARE_SEED_ROWS ?= 3
export SPARE_CELLS ?= 2 SDFHx1_ASAP7_75t_L lo 2 INVx2_ASAP7_75t_L lo 2 BUFx2_ASAP7_75t_L lo \
  2 NAND2x1_ASAP7_75t_L hi 2 NOR2x1_ASAP7_75t_L lo 1 AOI22x1_ASAP7_75t_L hi 1 OAI22x1_ASAP7_75t_L hi \
  1 XOR2x2_ASAP7_75t_L lo 1 XNOR2x2_ASAP7_75t_L lo 2 AO22x1_ASAP7_75t_L lo 1 OA22x2_ASAP7_75t_L hi
export SETUP_MARGIN ?= 0

# report
export MERGE_REGISTER_PATTERN = u_accumulate.merge_data*_reg
