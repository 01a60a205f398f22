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

# The track run of the patched testbench at both ends of the LAGS range. The sign-off bench overrides no
# parameter of the design, so each build takes a copy of the top with its default LAGS changed.
BENCH_LAGS_DIR ?= build/bench-lags
BENCH_LAGS ?= 32 96
BENCH_RTL ?= $(ECO_SRC)/rtl
BENCH_TB ?= $(ECO_SRC)/tb
BENCH_THREADS ?= 4
BENCH_MODELS = models/freq_synth_pkg.sv models/freq_synth.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
  models/fakeram_256x64.sv models/fakeram7_2048x39.sv
BENCH_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
BENCH_DESIGN = $(filter-out %/freq_synth.sv %/mrc.sv,$(addprefix $(BENCH_RTL)/,$(notdir $(ECO_DESIGN_FILES))))

.PHONY: bench-track-lags
bench-track-lags: eco-sources
	@status=0; for lags in $(BENCH_LAGS); do \
	  out=$(BENCH_LAGS_DIR)/lags_$$lags; rm -rf $$out; mkdir -p $$out; \
	  sed "s/parameter int LAGS = [0-9]*/parameter int LAGS = $$lags/" $(BENCH_RTL)/mrc.sv > $$out/mrc.sv; \
	  grep -q "parameter int LAGS = $$lags\$$" $$out/mrc.sv || { echo "bench-track-lags: no LAGS default in $(BENCH_RTL)/mrc.sv"; exit 1; }; \
	  verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_mrc -GLAGS=$$lags --Mdir $$out/obj -o sim $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_DESIGN) \
	    $$out/mrc.sv $(BENCH_TB)/mrc_model.sv $(BENCH_TB)/tb_mrc.sv > $$out/build.log 2>&1 \
	    || { tail -20 $$out/build.log; echo "bench-track-lags: LAGS $$lags build FAILED"; exit 1; }; \
	  start=$$(date +%s); timeout 120 $$out/obj/sim +test=track +period_ns=40.0 > $$out/track.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); grep '^gap at' $$out/track.log; \
	  if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $$out/track.log && [ "$$(grep -v '^- ' $$out/track.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "bench-track-lags: LAGS $$lags PASS in $$seconds s"; \
	  else \
	    grep -m 10 'BENCH FAIL' $$out/track.log; echo "bench-track-lags: LAGS $$lags FAIL (exit $$code), see $$out/track.log"; status=1; \
	  fi; \
	done; exit $$status
