# scan and four-state checks
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
SCAN_CHECK_DB ?= $(BUILD_DIR)/place.odb

.PHONY: check-scan check-four-state

check-scan:
	THREADS=$(CHECK_THREADS) scripts/scan_shift_sim.sh $(SCAN_CHECK_DB) $(CHECKS_DIR)/scan

FOUR_STATE_RTL ?= rtl
check-four-state:
	scripts/four_state_sim.sh $(CHECKS_DIR)/four_state $(FOUR_STATE_RTL)

# keep-out, clock pin and cell checks on the routed design, by default the finished database
.PHONY: check-keepout check-clock-pin check-cells
ROUTED_CHECK_DB := $(if $(filter file,$(origin CHECK_DB)),$(BUILD_DIR)/final.odb,$(CHECK_DB))
check_command = CHECK_DB=$(ROUTED_CHECK_DB) THREADS=$(CHECK_THREADS) $(OPENROAD) -exit -no_init -no_splash \
  -threads $(CHECK_THREADS) $(1)
check_filter = sed -E '/^\[INFO|^OpenROAD|^Features|^This program|^license|^\s*$$/d'

# A script that stops on an error prints no verdict, so the last line is checked as well as the exit code.
define run_check
$(call check_command,$(2)) > $(LOG_DIR)/$(1).log 2>&1; code=$$?; $(check_filter) $(LOG_DIR)/$(1).log; \
if [ $$code -ne 0 ] || [ "$$(tail -1 $(LOG_DIR)/$(1).log)" != "$(3) PASS" ]; then \
  [ "$$(tail -1 $(LOG_DIR)/$(1).log)" = "$(3) FAIL" ] || echo "$(3) FAIL"; false; fi
endef

check-keepout:
	@mkdir -p $(LOG_DIR); $(call run_check,check_keepout,scripts/check_keepout.tcl,KEEPOUT)

check-cells:
	@mkdir -p $(LOG_DIR); $(call run_check,check_cells,scripts/check_cells.tcl,CELLS)

check-clock-pin: libs
	@mkdir -p $(LOG_DIR); status=0; \
	for corner in ss ff; do \
	  export CHECK_CORNER=$$corner; { $(call run_check,check_clock_pin_$$corner,scripts/check_clock_pin.tcl,CLOCK_PIN); } || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "CLOCK_PIN PASS" || { echo "CLOCK_PIN FAIL"; exit 1; }

# clock tree and hold buffer reports on the routed design, one corner per session; the SPEF is the hand-off
# view beside the database unless CLOCK_TREE_SPEF_DIR names another folder
.PHONY: report-clock-tree report-hold-buffers
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv

define run_report
$(call check_command,$(2)) > $(LOG_DIR)/$(1).log 2>&1; code=$$?; $(check_filter) $(LOG_DIR)/$(1).log; \
[ $$code -eq 0 ] && [ "$$(tail -1 $(LOG_DIR)/$(1).log)" = "$(3) DONE" ]
endef

report-clock-tree: libs
	@mkdir -p $(LOG_DIR); status=0; \
	for corner in ss ff; do \
	  export CLOCK_TREE_CORNER=$$corner; { $(call run_report,report_clock_tree_$$corner,scripts/report_clock_tree.tcl,CLOCK_TREE); } || status=1; \
	done; \
	exit $$status

report-hold-buffers:
	@mkdir -p $(LOG_DIR); export POWER_TABLE=$(POWER_TABLE); \
	$(call run_report,report_hold_buffers,scripts/report_hold_buffers.tcl,HOLD_BUFFERS)

# picture of the clock tree of a routed database: buffers by master, leaf clusters and the nets above them
.PHONY: clock-tree-picture
CLOCK_TREE_PNG ?= $(BUILD_DIR)/clock_tree.png
clock-tree-picture:
	@mkdir -p $(LOG_DIR) $(dir $(CLOCK_TREE_PNG)); export CLOCK_TREE_SHAPES=$(basename $(CLOCK_TREE_PNG)).shapes; \
	$(call run_report,clock_tree_shapes,scripts/clock_tree_shapes.tcl,CLOCK_TREE_SHAPES) && \
	CLOCK_TREE_PNG=$(CLOCK_TREE_PNG) CLOCK_TREE_TITLE="clk tree of $(ROUTED_CHECK_DB)" \
	  klayout -zz -r scripts/clock_tree_picture.py
