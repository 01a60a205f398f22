# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
VT_FLAVOURS ?= RVT LVT SLVT
PRIMARY_VT = $(firstword $(VT_FLAVOURS))
VT_TAG = $(patsubst %VT,%,$(1))
CORNERS = SS TT FF

# standard cells by corner, every flavour
cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)

# macros: the kit's SRAMs have a typical view only
SRAM_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(m).lib)
MACRO_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_LEF_DIR)/$(m).lef) $(VIEWS_DIR)/freq_synth.lef
synth_view = $(VIEWS_DIR)/freq_synth_$(1).lib

# synthesis
CLOCK_PERIOD_PS = 909
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT))
ABC_LOAD_IN_FF = 3.898
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT)) H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT)) L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT)) A Y

# floorplan
CORE_UTILIZATION = 0.52
CORE_ASPECT = 1.13
MAX_ASPECT = 1.25
SYNTH_ORIGIN_UM = 5 5
KEEPOUT_UM = 5
MACRO_CHANNEL_UM = 10
MULTIPLIER_CHANNEL_UM = 15
WEST_STRIP_UM = 15
EAST_STRIP_UM = 20
SHORT_ROW_UM = 5
CORE_MARGIN_UM = 0.54
TAP_CELL = TAPCELL_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT))
TAP_DISTANCE_UM = 25
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# power grid
BUMP_PITCH_UM = 40
BUMP_PAD_UM = 16

# placement
PLACE_DENSITY = 0.62
SCAN_CHAINS = 8
SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT))
SCAN_CELL_SIZES = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SETUP_SLACK_MARGIN_PS = 20

# clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_$(call VT_TAG,$(PRIMARY_VT))
export MIN_CLOCK_ROUTING_LAYER = M4
export HOLD_SLACK_MARGIN_PS = 10
export CHAN_CLK_TOLERANCE_PS = 25
export CHAN_CLK_MAX_BUFFERS = 40

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# finish
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(call VT_TAG,$(vt))))
export GDS_FILES = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY = fake.*|freq_synth
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
