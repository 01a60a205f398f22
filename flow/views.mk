# hand-off views: Liberty and SPEF by corner, the integration SDC, and the finish stage's abstract and netlist
HANDOFF_DIR = $(BUILD_DIR)/views
VIEW_CORNERS ?= $(CORNERS)
VIEW_ESTIMATED_PARASITICS ?= 0
export HANDOFF_DIR VIEW_ESTIMATED_PARASITICS

views_INPUTS = flow/views.tcl flow/common.tcl $(CONSTRAINTS) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(SRAM_LIBS) \
  $(CELL_LEFS) $(MACRO_LEFS) $(call synth_view,ss) $(call synth_view,tt) $(call synth_view,ff) \
  $(PLATFORM_DIR)/rcx_patterns.rules $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/$(DESIGN_TOP).lef
views_OUTPUTS = $(HANDOFF_DIR)/$(DESIGN_TOP).sdc $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(foreach type,lib spef,$(HANDOFF_DIR)/$(DESIGN_TOP)_$(call lc,$(corner)).$(type)))
lc = $(shell echo $(1) | tr A-Z a-z)

.PHONY: views
views: finish
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(HANDOFF_DIR)
	@for f in $(views_INPUTS); do test -f $$f || { echo "views: missing input $$f"; exit 1; }; done
	@for f in $(BUILD_DIR)/final.v $(BUILD_DIR)/$(DESIGN_TOP).lef; do \
	  [ ! $(BUILD_DIR)/final.odb -nt $$f ] || { echo "views: $$f is older than final.odb"; exit 1; }; \
	done
	@{ sha256sum $(views_INPUTS); echo '$(VIEW_CORNERS) $(VIEW_ESTIMATED_PARASITICS)'; } \
	  | sha256sum | cut -d' ' -f1 > $(STAMP_DIR)/views.key.new
	@if ls $(views_OUTPUTS) > /dev/null 2>&1 && cmp -s $(STAMP_DIR)/views.key.new $(STAMP_DIR)/views.key; then \
	  echo "views: up to date"; rm -f $(STAMP_DIR)/views.key.new; \
	else \
	  rm -f $(STAMP_DIR)/views.key; \
	  for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner, log $(LOG_DIR)/views_$$corner.log"; start=$$(date +%s); \
	    VIEW_CORNER=$$corner $(call openroad_command,flow/views.tcl) > $(LOG_DIR)/views_$$corner.log 2>&1 \
	      || { tail -30 $(LOG_DIR)/views_$$corner.log; echo "views: FAILED"; exit 1; }; \
	    echo "views: $$corner done in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  cp $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds $(BUILD_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/; \
	  VIEW_CHECK_CORNERS='$(VIEW_CORNERS)' $(call openroad_command,flow/views.tcl) > $(LOG_DIR)/views_check.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/views_check.log; echo "views: FAILED"; exit 1; }; \
	  grep '^views:' $(LOG_DIR)/views_check.log; \
	  mv $(STAMP_DIR)/views.key.new $(STAMP_DIR)/views.key; \
	fi
