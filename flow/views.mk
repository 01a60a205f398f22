# hand-off views: Liberty and SPEF by corner, the integration SDC, the constraints of each mode resolved at
# each corner, and the finish stage's abstract, netlist and GDS
HANDOFF_DIR = $(BUILD_DIR)/views
VIEW_CORNERS ?= $(CORNERS)
VIEW_MODES ?= func shift
VIEW_ESTIMATED_PARASITICS ?= 0
ECO1_BUILD_DIR ?= $(or $(ECO_DIR),build/$(DESIGN_TOP)_eco1)
STA ?= sta
export HANDOFF_DIR VIEW_ESTIMATED_PARASITICS

# the constraints source the sign-off's helper, whose choice of register the resolved SDC carries
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

lc = $(shell echo $(1) | tr A-Z a-z)
views_inputs = flow/views.tcl flow/common.tcl $(CONSTRAINTS) $(SIGNOFF_SDC_HELPER) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) \
  $(SRAM_LIBS) $(CELL_LEFS) $(MACRO_LEFS) $(call synth_view,ss) $(call synth_view,tt) $(call synth_view,ff) \
  $(PLATFORM_DIR)/rcx_patterns.rules $(1)/final.odb $(1)/final.v $(1)/final.gds $(1)/$(DESIGN_TOP).lef
views_outputs = $(addprefix $(1)/views/,$(DESIGN_TOP).sdc $(DESIGN_TOP).lef final.v final.gds \
  $(foreach corner,$(call lc,$(VIEW_CORNERS)),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode)_$(corner).sdc)))
sta_command = $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1)

# The views of the build folder named by the variable $(2) run again when the content of their inputs
# changed. The folder is read when the recipe runs, so that a later makefile can still set it. Each corner is
# extracted and modelled in a session of its own, then each mode's constraints are resolved in a session with
# that corner's parasitics and read back by a plain sta on the netlist.
define views_rule
.PHONY: $(1)
$(1): libs $(3)
	@mkdir -p $$($(2))/stamps $$($(2))/logs $$($(2))/views
	@for f in $$(call views_inputs,$$($(2))); do test -f $$$$f || { echo "$(1): missing input $$$$f"; exit 1; }; done
	@for f in $$($(2))/final.v $$($(2))/$(DESIGN_TOP).lef; do \
	  [ ! $$($(2))/final.odb -nt $$$$f ] || { echo "$(1): $$$$f is older than final.odb"; exit 1; }; \
	done
	@{ sha256sum $$(call views_inputs,$$($(2))); echo '$(VIEW_CORNERS) $(VIEW_MODES) $(VIEW_ESTIMATED_PARASITICS)'; } \
	  | sha256sum | cut -d' ' -f1 > $$($(2))/stamps/views.key.new
	@if ls $$(call views_outputs,$$($(2))) > /dev/null 2>&1 && cmp -s $$($(2))/stamps/views.key.new $$($(2))/stamps/views.key; then \
	  echo "$(1): up to date"; rm -f $$($(2))/stamps/views.key.new; \
	else \
	  rm -f $$($(2))/stamps/views.key; \
	  export BUILD_DIR=$$($(2)) HANDOFF_DIR=$$($(2))/views; \
	  for corner in $(VIEW_CORNERS); do \
	    echo "$(1): $$$$corner, log $$($(2))/logs/views_$$$$corner.log"; start=$$$$(date +%s); \
	    VIEW_CORNER=$$$$corner $(call openroad_command,flow/views.tcl) > $$($(2))/logs/views_$$$$corner.log 2>&1 \
	      || { tail -30 $$($(2))/logs/views_$$$$corner.log; echo "$(1): FAILED"; exit 1; }; \
	    for mode in $(VIEW_MODES); do \
	      VIEW_CORNER=$$$$corner VIEW_MODE=$$$$mode $(call openroad_command,flow/views.tcl) \
	        > $$($(2))/logs/views_$$$${mode}_$$$$corner.log 2>&1 \
	        || { tail -30 $$($(2))/logs/views_$$$${mode}_$$$$corner.log; echo "$(1): FAILED"; exit 1; }; \
	    done; \
	    echo "$(1): $$$$corner done in $$$$(( $$$$(date +%s) - start )) s"; \
	  done; \
	  cp $$($(2))/final.v $$($(2))/final.gds $$($(2))/$(DESIGN_TOP).lef $$($(2))/views/; \
	  VIEW_CHECK_CORNERS='$(VIEW_CORNERS)' $(call openroad_command,flow/views.tcl) > $$($(2))/logs/views_check.log 2>&1 \
	    || { tail -30 $$($(2))/logs/views_check.log; echo "$(1): FAILED"; exit 1; }; \
	  grep '^views:' $$($(2))/logs/views_check.log; \
	  for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	      name=$(DESIGN_TOP)_$$$${mode}_$$$$(echo $$$$corner | tr A-Z a-z); \
	      VIEW_CORNER=$$$$corner VIEW_MODE=$$$$mode VIEW_SDC_CHECK=$$($(2))/views/$$$$name.sdc $(call sta_command,flow/views.tcl) \
	        > $$($(2))/logs/views_check_$$$$name.log 2>&1 \
	        || { tail -5 $$($(2))/logs/views_check_$$$$name.log; echo "$(1): FAILED"; exit 1; }; \
	      grep '^views:' $$($(2))/logs/views_check_$$$$name.log; \
	    done; \
	  done; \
	  mv $$($(2))/stamps/views.key.new $$($(2))/stamps/views.key; \
	fi
endef

# release 1.0 from the flow's checkpoints, release 1.1 from the ECO's and release 1.2 from its own level's;
# make views builds all three
$(eval $(call views_rule,views-1.0,BUILD_DIR,finish))
$(eval $(call views_rule,views-eco1,ECO1_BUILD_DIR,eco-finish))
LP_BUILD_DIR ?= $(LP_DIR)
$(eval $(call views_rule,views-lp,LP_BUILD_DIR,lp-finish))
.PHONY: views
views: views-1.0 views-eco1 views-lp
