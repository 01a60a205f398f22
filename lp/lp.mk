# Release 1.2 (level mrc_lp): a new layout of the release 1.1 RTL for less power. It starts from the netlist
# that the frozen synthesis script makes of the patched copy (the ECO's synthesis step), keeps the outline,
# the floorplan design and the pins of releases 1.0 and 1.1, and builds its own clock tree (lp/cts.tcl).
# Every other stage runs the flow's own script. The stage inputs of releases 1.0 and 1.1 are left as they are.
LP_NAME = mrc_lp
LP_DIR ?= build/$(LP_NAME)
ECO_DIR ?= build/mrc_eco1

ifeq ($(LEVEL),lp)
# the ECO's synthesized netlist, copied: the frozen script on the same patched sources
synth_INPUTS = $(ECO_DIR)/synth.v
synth_SETTINGS =
synth_SCRIPT = a copy of $(ECO_DIR)/synth.v
synth_COMMAND = cp $(ECO_DIR)/synth.v $(BUILD_DIR)/synth.v

# The outline of releases 1.0 and 1.1 (204.228 x 181.710 um): the flow sizes the core from the synthesized
# area at CORE_UTILIZATION, so the level's floorplan runs at the ratio of release 1.0's synthesized area to
# its own, and the database then stores release 1.0's area as the start (lp/outline.tcl).
LP_OUTLINE_NETLIST ?= build/mrc/synth.v
export LP_OUTLINE_NETLIST
floorplan_INPUTS += lp/outline.tcl $(LP_OUTLINE_NETLIST)
floorplan_COMMAND = { LP_OUTLINE_STEP=utilization $(call openroad_command,lp/outline.tcl) \
  && CORE_UTILIZATION=$$$$(cat $(BUILD_DIR)/outline_utilization.txt) $(call openroad_command,flow/floorplan.tcl) \
  && LP_OUTLINE_STEP=start $(call openroad_command,lp/outline.tcl); }

# the level's own tree stage and its settings
cts_SCRIPT = lp/cts.tcl
cts_INPUTS = lp/cts.tcl lp/scan_order.tcl lp/recover.tcl $(COMMON_INPUTS)
cts_SETTINGS = $(LP_CTS_SETTINGS)
cts_COMMAND = $(call openroad_command,lp/cts.tcl)

# The routed database is fixed on its extracted wires by a stage of its own (lp/fix.tcl), which the finish
# stage then reads as route.odb.
STAGES = synth floorplan pdn global_place place cts route fix finish
route_OUTPUT = $(BUILD_DIR)/routed.odb
route_COMMAND = { $(ROUTE_LOCK) $(call openroad_command,flow/route.tcl) && mv $(BUILD_DIR)/route.odb $(BUILD_DIR)/routed.odb; }
fix_PREVIOUS = route
fix_SCRIPT = lp/fix.tcl
fix_INPUTS = lp/fix.tcl lp/recover.tcl eco/session.tcl $(COMMON_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules
fix_SETTINGS = $(LP_FIX_SETTINGS) $(route_SETTINGS)
fix_OUTPUT = $(BUILD_DIR)/route.odb
fix_COMMAND = $(ROUTE_LOCK) $(call openroad_command,lp/fix.tcl)
finish_PREVIOUS = fix
.PHONY: fix
endif

# the level's settings, part of its stage keys
export LP_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
export LP_CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export LP_CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_R
export LP_CTS_ARGS = -sink_clustering_size 30 -sink_clustering_max_diameter 40
export LP_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export LP_CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export LP_CTS_DELAY_SS_PS = 35
export LP_CTS_DELAY_FF_PS = 17.5
export LP_SCAN_BIN_PS = 5
export LP_TIE_DISTANCE_UM = 20
export LP_FIX_CLOCK_SLEW_PS = 54
export LP_FIX_SLEW_MARGIN_PCT = 10
export LP_FIX_SETUP_MARGIN_PS = 15
# The moved leaves' wires are estimated until they are routed, and a hold margin of 10 ps left 4.0 ps on
# scan links out of a moved leaf (run lp-second-fix).
export LP_FIX_HOLD_MARGIN_PS = 15
LP_FIX_SETTINGS = $(LP_FIX_CLOCK_SLEW_PS) $(LP_FIX_SLEW_MARGIN_PCT) $(LP_FIX_SETUP_MARGIN_PS) $(LP_FIX_HOLD_MARGIN_PS)
LP_CTS_SETTINGS = $(LP_CTS_ROOT_BUFFER) $(LP_CTS_BUFFERS) $(LP_CTS_LEAF_BUFFER) $(LP_CTS_ARGS) \
  $(LP_SRAM_CLOCK_BUFFER) $(LP_CTS_DELAY_BUFFER) $(LP_CTS_DELAY_SS_PS) $(LP_CTS_DELAY_FF_PS) $(LP_SCAN_BIN_PS) $(LP_TIE_DISTANCE_UM) $(MIN_CLOCK_ROUTING_LAYER) $(HOLD_SLACK_MARGIN_PS) \
  $(CHAN_CLK_TOLERANCE_PS) $(CHAN_CLK_MAX_BUFFERS) $(SETUP_SLACK_MARGIN_PS)

# the level's stages from the top: make lp-place, lp-finish and so on. The netlist comes from the ECO's
# synthesis step, and the sub-make builds in $(LP_DIR).
LP_STAGES = $(addprefix lp-,synth floorplan pdn global_place place cts route fix finish ci-flow)
.PHONY: $(LP_STAGES) lp
$(LP_STAGES): lp-%: eco-synth
	+@$(MAKE) --no-print-directory LEVEL=lp BUILD_DIR=$(LP_DIR) $*
lp: lp-finish

# the level's own targets for the routed register skew and the hold buffers, which fail the reports when
# missed (Floorplan document, release 1.2)
LP_SKEW_TARGET_PS = ss 35 ff 30
LP_HOLD_BUFFER_TARGET = 900
.PHONY: lp-reports
lp-reports:
	@status=0; \
	$(MAKE) --no-print-directory report-clock-tree BUILD_DIR=$(LP_DIR) CHECK_DB=$(LP_DIR)/final.odb \
	  CLOCK_TREE_SKEW_TARGET_PS='$(LP_SKEW_TARGET_PS)' || status=1; \
	$(MAKE) --no-print-directory report-hold-buffers BUILD_DIR=$(LP_DIR) CHECK_DB=$(LP_DIR)/final.odb \
	  HOLD_BUFFER_TARGET=$(LP_HOLD_BUFFER_TARGET) POWER_TABLE=$(SIGNOFF_LP_OUT)/power/instances.tsv || status=1; \
	exit $$status
