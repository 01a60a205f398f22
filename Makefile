SHELL = /bin/bash
DESIGN_TOP = mrc
BUILD_DIR ?= build/mrc
VIEWS_DIR ?= views
# correlator lags, taken from the RTL's default so that the netlist and the bench agree
LAGS ?= $(shell sed -n 's/.*parameter int LAGS = \([0-9]*\).*/\1/p' rtl/mrc.sv)
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

include flow/settings.mk

LIB_DIR = $(BUILD_DIR)/lib
STAMP_DIR = $(BUILD_DIR)/stamps
LOG_DIR = $(BUILD_DIR)/logs

# sources as design.json lists them, else every file under rtl/
DESIGN_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

SS_LIBS = $(call cell_libs,SS)
TT_LIBS = $(call cell_libs,TT)
FF_LIBS = $(call cell_libs,FF)
DFF_LIB = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib
UNPACKED_LIBS = $(filter $(LIB_DIR)/%,$(SS_LIBS) $(TT_LIBS) $(FF_LIBS))

export FLOW_HOME PLATFORM_DIR BUILD_DIR VIEWS_DIR DESIGN_TOP LAGS THREADS DESIGN_FILES
export SYNTH_LIBS = $(SS_LIBS)
export MACRO_LIBS = $(SRAM_LIBS) $(call synth_view,ss)
export DFF_LIB DONT_USE_CELLS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_IN_FF CLOCK_PERIOD_PS
export TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
export SS_LIBS TT_LIBS FF_LIBS SRAM_LIBS SRAM_MACROS CELL_LEFS MACRO_LEFS
export SYNTH_VIEW_SS = $(call synth_view,ss)
export SYNTH_VIEW_TT = $(call synth_view,tt)
export SYNTH_VIEW_FF = $(call synth_view,ff)
export CORE_MARGIN_UM CORE_UTILIZATION CORE_ASPECT MAX_ASPECT SYNTH_ORIGIN_UM KEEPOUT_UM MACRO_CHANNEL_UM MULTIPLIER_CHANNEL_UM
export WEST_STRIP_UM EAST_STRIP_UM SHORT_ROW_UM TAP_CELL TAP_DISTANCE_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export BUMP_PITCH_UM BUMP_PAD_UM PLACE_DENSITY SCAN_CHAINS SCAN_OUT_BUFFER SCAN_CELL_SIZES SETUP_SLACK_MARGIN_PS
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export TMPDIR ?= /tmp

# settings by stage, part of each stage's key
synth_SETTINGS = $(DESIGN_TOP) $(LAGS) $(VIEWS_DIR) $(VT_FLAVOURS) $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS) $(ABC_SCRIPT) \
  $(ABC_DRIVER_CELL) $(ABC_LOAD_IN_FF) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS)
floorplan_SETTINGS = $(CORE_MARGIN_UM) $(CORE_UTILIZATION) $(CORE_ASPECT) $(MAX_ASPECT) $(SYNTH_ORIGIN_UM) $(KEEPOUT_UM) \
  $(MACRO_CHANNEL_UM) $(MULTIPLIER_CHANNEL_UM) $(WEST_STRIP_UM) $(EAST_STRIP_UM) $(SHORT_ROW_UM) $(TAP_CELL) \
  $(TAP_DISTANCE_UM) $(SCAN_CELL_SIZES)
pdn_SETTINGS = $(BUMP_PITCH_UM) $(BUMP_PAD_UM)
global_place_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_OUT_BUFFER)
place_SETTINGS = $(SETUP_SLACK_MARGIN_PS)
cts_SETTINGS = $(CTS_BUFFER) $(MIN_CLOCK_ROUTING_LAYER) $(HOLD_SLACK_MARGIN_PS) $(CHAN_CLK_TOLERANCE_PS) \
  $(CHAN_CLK_MAX_BUFFERS) $(SETUP_SLACK_MARGIN_PS)
route_SETTINGS = $(ROUTING_LAYER_ADJUSTMENT) $(MIN_CLOCK_ROUTING_LAYER)
finish_SETTINGS = $(FILL_CELLS) $(GDS_FILES) $(GDS_ALLOW_EMPTY) $(KLAYOUT_TECH)

CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
COMMON_INPUTS = flow/common.tcl $(CONSTRAINTS) $(SRAM_LIBS) $(MACRO_LEFS) \
  $(call synth_view,ss) $(call synth_view,tt) $(call synth_view,ff)

# stage order, each with its script, checkpoint and extra inputs
STAGES = synth floorplan pdn global_place place cts route finish
synth_SCRIPT = flow/synth.tcl
synth_OUTPUT = $(BUILD_DIR)/synth.v
synth_INPUTS = flow/synth.tcl $(DESIGN_FILES) $(filter-out $(LIB_DIR)/%,$(SS_LIBS)) $(SRAM_LIBS) $(call synth_view,ss)
floorplan_PREVIOUS = synth
floorplan_INPUTS = flow/floorplan.tcl flow/scan_replace.tcl $(COMMON_INPUTS)
pdn_PREVIOUS = floorplan
pdn_INPUTS = flow/pdn.tcl $(COMMON_INPUTS)
global_place_PREVIOUS = pdn
global_place_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl $(COMMON_INPUTS)
place_PREVIOUS = global_place
place_INPUTS = flow/place.tcl $(COMMON_INPUTS)
cts_PREVIOUS = place
cts_INPUTS = flow/cts.tcl $(COMMON_INPUTS)
route_PREVIOUS = cts
route_INPUTS = flow/route.tcl $(COMMON_INPUTS)
finish_PREVIOUS = route
finish_INPUTS = flow/finish.tcl $(COMMON_INPUTS)
$(foreach s,$(filter-out synth,$(STAGES)),$(eval $(s)_SCRIPT = flow/$(s).tcl)$(eval $(s)_OUTPUT = $(BUILD_DIR)/$(s).odb))
finish_OUTPUT = $(BUILD_DIR)/final.odb


.PHONY: gds-picture readme-picture signoff check-views check-final-floorplan picture openroad-script all synth floorplan pdn global_place place cts route finish ci ci-flow check-floorplan power-sources clean-stamps libs

all: place

libs: $(UNPACKED_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(LIB_DIR)
	zcat $< > $@.tmp && mv $@.tmp $@

# A stage runs again when the content of its inputs, its settings or the key of the stage before it changed.
define stage_rule
$(1): libs $(if $($(1)_PREVIOUS),$($(1)_PREVIOUS))
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(BUILD_DIR)/reports
	@for f in $($(1)_INPUTS); do test -f $$$$f || { echo "$(1): missing input $$$$f"; exit 1; }; done
	@{ sha256sum $($(1)_INPUTS); echo '$($(1)_SETTINGS)'; $(if $($(1)_PREVIOUS),cat $(STAMP_DIR)/$($(1)_PREVIOUS).key;) } \
	  | sha256sum | cut -d' ' -f1 > $(STAMP_DIR)/$(1).key.new
	@if [ -f $($(1)_OUTPUT) ] && cmp -s $(STAMP_DIR)/$(1).key.new $(STAMP_DIR)/$(1).key; then \
	  echo "$(1): up to date"; rm -f $(STAMP_DIR)/$(1).key.new; \
	else \
	  echo "$(1): running $($(1)_SCRIPT), log $(LOG_DIR)/$(1).log"; rm -f $(STAMP_DIR)/$(1).key; start=$$$$(date +%s); \
	  $(call $(1)_COMMAND) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  mv $(STAMP_DIR)/$(1).key.new $(STAMP_DIR)/$(1).key; \
	  echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

synth_COMMAND = $(YOSYS) -c flow/synth.tcl
openroad_command = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(1)
$(foreach s,$(filter-out synth,$(STAGES)),$(eval $(s)_COMMAND = $$(call openroad_command,flow/$(s).tcl)))

# A detailed route peaks near 25 GB, so no two run side by side: each routing step of every level holds a lock
# in the build folder while it runs.
ROUTE_LOCK = flock $(dir $(BUILD_DIR)).detailed_route.lock
route_COMMAND = $(ROUTE_LOCK) $(call openroad_command,flow/route.tcl)

# release 1.2's level, which takes the stages above with its own synthesis copy and tree stage
include lp/lp.mk
$(foreach s,$(STAGES),$(eval $(call stage_rule,$(s))))

# CI: through global placement, then the constraints in each mode and the floorplan and scan checks
CHECK_DB ?= $(if $(wildcard $(BUILD_DIR)/place.odb),$(BUILD_DIR)/place.odb,$(BUILD_DIR)/global_place.odb)
export CHECK_DB

ci-flow: global_place
	@status=0; \
	for mode in flow func shift; do \
	  CHECK_MODE=$$mode CHECK_STAGE=global_place $(call openroad_command,flow/ci_checks.tcl) > $(LOG_DIR)/ci_checks_$$mode.log 2>&1; \
	  code=$$?; grep -E '^ci_checks' $(LOG_DIR)/ci_checks_$$mode.log || tail -5 $(LOG_DIR)/ci_checks_$$mode.log; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/global_place.odb || status=1; \
	[ $$status -eq 0 ] && echo "ci-flow: PASS" || { echo "ci-flow: FAIL"; exit 1; }

check-floorplan:
	@mkdir -p $(LOG_DIR); set -o pipefail; $(call openroad_command,scripts/check_floorplan.tcl) 2>&1 | tee $(LOG_DIR)/check_floorplan.log | sed -E '/^\[INFO|^OpenROAD|^Features|^This program|^license|^\s*$$/d'

# signoff's feed points under the bumps
POWER_SOURCES_FILE ?= $(BUILD_DIR)/power_sources.toml
export POWER_SOURCES_FILE
power-sources: pdn
	$(call openroad_command,scripts/power_sources.tcl)

# layout picture of the latest placed database
PICTURE_PNG ?= $(BUILD_DIR)/place.png
picture:
	@mkdir -p $(LOG_DIR)
	PICTURE_BOXES=$(BUILD_DIR)/picture.boxes $(call openroad_command,scripts/layout_boxes.tcl) > $(LOG_DIR)/picture.log 2>&1
	PICTURE_BOXES=$(BUILD_DIR)/picture.boxes PICTURE_PNG=$(PICTURE_PNG) klayout -zz -r scripts/layout_picture.py
	@echo "picture: $(PICTURE_PNG) from $(CHECK_DB)"

# layout picture of the GDS: M3 to M7, the synthesizer's M9 bars and the cell outlines
GDS_PICTURE_PNG ?= $(BUILD_DIR)/final.png
gds-picture:
	PICTURE_GDS=$(BUILD_DIR)/final.gds PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  PICTURE_SHOWN="30 40 50 60 70 100 235" PICTURE_PNG=$(GDS_PICTURE_PNG) klayout -zz -r scripts/gds_picture.py
	@echo "gds-picture: $(GDS_PICTURE_PNG)"

# outline picture of the routed database for the README: rows, macros by role, keep-out and pin sides. The
# picture names the database by its path in the checkout, given as README_SOURCE when it is drawn from a copy.
README_BOXES ?= $(BUILD_DIR)/layout.boxes
README_SVG ?= doc/layout.svg
README_SOURCE ?= $(BUILD_DIR)/final.odb
readme-picture:
	@mkdir -p $(dir $(README_BOXES))
	CHECK_DB=$(BUILD_DIR)/final.odb PICTURE_BOXES=$(README_BOXES) \
	  $(call openroad_command,scripts/layout_outline.tcl) > $(basename $(README_BOXES)).log 2>&1
	PICTURE_BOXES=$(README_BOXES) PICTURE_SOURCE=$(README_SOURCE) PICTURE_SVG=$(README_SVG) python3 scripts/layout_svg.py
	@echo "readme-picture: $(README_SVG) from $(README_SOURCE)"

clean-stamps:
	rm -rf $(STAMP_DIR)

# any script in the flow's environment, for example: make openroad-script SCRIPT=flow/report.tcl
openroad-script:
	$(call openroad_command,$(SCRIPT))

# continuous integration, as the README gives it: the bench with coverage and mutants on the delivered RTL
# (the release 1.1 patched copy), its track run at both ends of the LAGS range and the proof of the
# correlator's wait, the bench of release 1.0, the flow through global placement with its
# checks, the early sign-off of the constraints and taps on the placed database, the early sign-off of the
# patched netlist, and release 1.2's flow through global placement with its checks and early sign-off
SIGNOFF_CORES ?= 8
# Release 1.2's flow, which synthesizes the patched copy, runs beside the function checks, its output in a log
# of its own that is printed when it ends. The patched copy is made first, so that the two never write it
# at once.
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory eco-sources
	( $(MAKE) --no-print-directory lp-ci-flow > build/ci-lp-flow.log 2>&1 ) & lp_flow=$$!; \
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-$(ECO_NAME) \
	  -j $(SIGNOFF_CORES) \
	&& $(MAKE) --no-print-directory bench-track-lags \
	&& $(MAKE) --no-print-directory proof-track \
	&& signoff run signoff/mrc.toml --only lock,design,bench --out build/signoff/ci-function -j $(SIGNOFF_CORES) \
	&& $(MAKE) --no-print-directory check-views \
	&& $(MAKE) --no-print-directory ci-flow \
	&& signoff run signoff/mrc.toml --early $(BUILD_DIR)/global_place.odb --out build/signoff/ci-early -j $(SIGNOFF_CORES); \
	status=$$?; wait $$lp_flow; lp_status=$$?; cat build/ci-lp-flow.log; \
	[ $$status -eq 0 ] && [ $$lp_status -eq 0 ] || exit 1
	signoff run signoff/$(ECO_NAME).toml --early $(ECO_DIR)/synth.v --out build/signoff/ci-$(ECO_NAME)-early -j $(SIGNOFF_CORES)
	signoff run signoff/$(LP_NAME).toml --early $(LP_DIR)/global_place.odb --out build/signoff/ci-$(LP_NAME)-early -j $(SIGNOFF_CORES)

# The correlator's wait against the alignment units' steps on the patched copy: a proof that the wait ends in
# exactly the cycle in which a step reaches a delay, and that no step is held outside the wait.
PROOF_TRACK_RTL ?= $(ECO_SRC)/rtl
PROOF_TRACK_DIR ?= build/proof-track
.PHONY: proof-track
proof-track: eco-sources
	@rm -rf $(PROOF_TRACK_DIR) && mkdir -p $(PROOF_TRACK_DIR)
	@{ sed '/^\[files\]/,$$d' tests/track_handshake/track_handshake.sby; echo '[files]'; \
	  echo "harness.sv $(CURDIR)/tests/track_handshake/harness.sv"; \
	  for file in mrc_corr.sv mrc_align.sv mrc_ram_1r1w_128x64.sv; do echo "$$file $(abspath $(PROOF_TRACK_RTL))/$$file"; done; } \
	  > $(PROOF_TRACK_DIR)/track_handshake.sby
	cd $(PROOF_TRACK_DIR) && timeout 1200 sby -f track_handshake.sby > prove.log 2>&1; status=$$?; \
	  grep -E 'asserted in frame|returned|DONE' prove.log; grep -q 'DONE (PASS' prove.log && [ $$status -eq 0 ]

# The whole sign-off of the releases: release 1.0 from the checkpoints, the release 1.1 ECO on its routed
# database and the release 1.2 layout from its own checkpoints, each with its GDS and views, the command and the
# own checks on its routed design. Every check runs, and the target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/mrc
SIGNOFF_ECO_OUT ?= build/signoff/$(ECO_NAME)
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LP_OUT ?= build/signoff/$(LP_NAME)
SIGNOFF_LP_FLAGS ?= $(SIGNOFF_FLAGS)
OWN_CHECKS = check-views check-final-floorplan check-keepout check-clock-pin check-cells check-scan check-four-state

# arguments: configuration, build folder, output folder, flags, RTL folder
define signoff_level
signoff run $(1) -D build=$(2) --out $(3) -j $(SIGNOFF_CORES) $(4) > $(2)/logs/signoff.log 2>&1 || status=1; \
tail -3 $(2)/logs/signoff.log; \
for check in $(OWN_CHECKS); do \
  $(MAKE) --no-print-directory $$check BUILD_DIR=$(2) CHECK_DB=$(2)/final.odb SCAN_CHECK_DB=$(2)/final.odb \
    CHECKS_DIR=$(2)/checks FOUR_STATE_RTL=$(5) > $(2)/logs/$$check.log 2>&1 \
    && echo "signoff: $(notdir $(2)) $$check passed" || { echo "signoff: $(notdir $(2)) $$check FAILED"; status=1; }; \
done
endef

# The levels are judged side by side, each with SIGNOFF_CORES jobs. The views do not feed the command, so with
# make -j they are written while it runs. SIGNOFF_LEVELS picks the releases: 1.0 and 1.1 are the production
# build, and 1.2 adds release 1.2's own layout.
SIGNOFF_LEVELS ?= 1.0 1.1
signoff_finish_1.0 = finish
signoff_finish_1.1 = eco-finish
signoff_finish_1.2 = lp-finish
signoff_views_1.0 = views-1.0
signoff_views_1.1 = views-eco1
signoff_views_1.2 = views-lp
signoff_command_1.0 = $(call signoff_level,signoff/mrc.toml,$(BUILD_DIR),$(SIGNOFF_OUT),$(SIGNOFF_FLAGS),rtl)
signoff_command_1.1 = $(call signoff_level,signoff/$(ECO_NAME).toml,$(ECO_DIR),$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_FLAGS),$(ECO_SRC)/rtl)
signoff_command_1.2 = $(call signoff_level,signoff/$(LP_NAME).toml,$(LP_DIR),$(SIGNOFF_LP_OUT),$(SIGNOFF_LP_FLAGS),$(ECO_SRC)/rtl)

.PHONY: signoff-levels
signoff: signoff-levels $(foreach level,$(SIGNOFF_LEVELS),$(signoff_views_$(level)))

signoff-levels: $(foreach level,$(SIGNOFF_LEVELS),$(signoff_finish_$(level)))
	@status=0; jobs=""; \
	$(foreach level,$(SIGNOFF_LEVELS),( status=0; $(signoff_command_$(level)); exit $$status ) & jobs="$$jobs $$!";) \
	for job in $$jobs; do wait $$job || status=1; done; \
	exit $$status

check-views:
	@mkdir -p $(LOG_DIR); $(call openroad_command,scripts/check_views.tcl) 2>&1 | tee $(LOG_DIR)/check_views.log | grep -E '^(FAIL|VIEWS)'; \
	  grep -q '^VIEWS PASS' $(LOG_DIR)/check_views.log

check-final-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/final.odb

include scripts/checks.mk
include flow/views.mk
include eco/eco.mk
