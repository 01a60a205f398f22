# Release 1.1: the lock-loss counter and the correlator's wait as an ECO on the routed release 1.0 database.
# The checkout's rtl/ and tb/ stay as frozen at release 1.0; the patches in eco/ are applied to a copy under
# the ECO's build folder.
ECO_NAME = mrc_eco1
ECO_DIR ?= build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_LOGS = $(ECO_DIR)/logs
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN = eco/design.json
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
# instances of the modules that the patch changes, whose registers take their new cones
ECO_UNITS = u_cfg u_synth_ctrl u_align_0 u_align_1 u_align_2 u_corr
export ECO_UNITS
ECO_SETUP_MARGIN_PS ?= 12
ECO_HOLD_MARGIN_PS ?= 10
export ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS

.PHONY: eco-sources eco-synth eco-patch eco-place eco-route eco-fix eco-finish eco eco-frozen

# patched copy of the sources, made again when the checkout's sources or the patches change
eco-sources:
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum rtl/* tb/* $(ECO_PATCHES); } | sha256sum | cut -d' ' -f1 > $(ECO_STAMPS)/sources.key.new
	@if [ -d $(ECO_SRC) ] && cmp -s $(ECO_STAMPS)/sources.key.new $(ECO_STAMPS)/sources.key; then \
	  echo "eco-sources: up to date"; rm -f $(ECO_STAMPS)/sources.key.new; \
	else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $(ECO_STAMPS)/sources.key.new $(ECO_STAMPS)/sources.key && echo "eco-sources: $(ECO_SRC) patched"; \
	fi

# A step runs again when the content of its inputs or the key of the step before it changed. The patched
# copy counts by the content of its files, so a change to the testbench alone builds nothing again.
define eco_step_rule
$(1): $(2)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_DIR)/reports
	@for f in $(3); do test -f $$$$f || { echo "$(1): missing input $$$$f"; exit 1; }; done
	@{ sha256sum $(3); echo '$(5)'; $(foreach previous,$(filter-out eco-sources,$(2)),$(if $(filter eco-%,$(previous)),cat $(ECO_STAMPS)/$(previous).key;)) } \
	  | sha256sum | cut -d' ' -f1 > $(ECO_STAMPS)/$(1).key.new
	@if [ -f $(4) ] && cmp -s $(ECO_STAMPS)/$(1).key.new $(ECO_STAMPS)/$(1).key; then \
	  echo "$(1): up to date"; rm -f $(ECO_STAMPS)/$(1).key.new; \
	else \
	  echo "$(1): running, log $(ECO_LOGS)/$(1).log"; rm -f $(ECO_STAMPS)/$(1).key; start=$$$$(date +%s); \
	  BUILD_DIR=$(ECO_DIR) $(6) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  mv $(ECO_STAMPS)/$(1).key.new $(ECO_STAMPS)/$(1).key; \
	  echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

# the frozen synthesis script on the patched sources, with the start netlist's names for any register array
# that synthesis named otherwise
$(eval $(call eco_step_rule,eco-synth,libs eco-sources synth,flow/synth.tcl eco/rename.py $(ECO_DESIGN_FILES) \
  $(filter-out $(LIB_DIR)/%,$(SS_LIBS)) $(SRAM_LIBS) $(call synth_view,ss) $(BUILD_DIR)/synth.v,$(ECO_DIR)/synth.v,\
  $(synth_SETTINGS),$(SHELL) -c "DESIGN_FILES='$(ECO_DESIGN_FILES)' $(YOSYS) -c flow/synth.tcl \
  && python3 eco/rename.py $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v $(ECO_DIR)/renamed.txt"))

# changed cones into the routed database, dead gates swept
$(eval $(call eco_step_rule,eco-patch,route eco-synth,eco/patch.tcl eco/netlist.tcl eco/match.py flow/common.tcl \
  $(SS_LIBS) $(SRAM_LIBS) $(call synth_view,ss) $(BUILD_DIR)/route.odb $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v $(CELL_LEFS) $(MACRO_LEFS),$(ECO_DIR)/patched.odb,\
  $(ECO_UNITS) $(SCAN_CELL_SIZES),\
  ECO_START_DB=$(BUILD_DIR)/route.odb ECO_START_NETLIST=$(BUILD_DIR)/synth.v $(call openroad_command,eco/patch.tcl)))

# new cells placed with every other cell locked, new registers on the nearest clock leaves
$(eval $(call eco_step_rule,eco-place,eco-patch,eco/place.tcl flow/common.tcl,$(ECO_DIR)/placed.odb,$(SCAN_CHAINS),\
  $(call openroad_command,eco/place.tcl)))

# setup on the placement estimate, hold on extracted wires, then the touched nets routed again
$(eval $(call eco_step_rule,eco-route,eco-place,eco/route.tcl eco/session.tcl flow/common.tcl $(COMMON_INPUTS) \
  $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO_DIR)/eco_route.odb,$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) \
  $(route_SETTINGS),$(ROUTE_LOCK) $(call openroad_command,eco/route.tcl)))

# the last setup misses sized away on the routed database's extracted wires, new cells only
$(eval $(call eco_step_rule,eco-fix,eco-route,eco/fix.tcl eco/session.tcl flow/common.tcl $(COMMON_INPUTS) \
  $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO_DIR)/route.odb,$(ECO_SETUP_MARGIN_PS) $(route_SETTINGS),\
  $(ROUTE_LOCK) $(call openroad_command,eco/fix.tcl)))

# the frozen finish script: fill, supply pins, DEF, netlist, abstract and GDS
$(eval $(call eco_step_rule,eco-finish,eco-fix,flow/finish.tcl $(COMMON_INPUTS),$(ECO_DIR)/final.odb,\
  $(finish_SETTINGS),$(call openroad_command,flow/finish.tcl)))

eco: eco-finish

# the sign-off's [frozen] exceptions, from the patch step's record
eco-frozen: eco-patch
	python3 eco/frozen.py $(ECO_DIR)/eco_cells.txt signoff/$(ECO_NAME).frozen.toml
