# scan and four-state checks
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
SCAN_CHECK_DB ?= $(BUILD_DIR)/place.odb

.PHONY: check-scan check-four-state

check-scan:
	THREADS=$(CHECK_THREADS) scripts/scan_shift_sim.sh $(SCAN_CHECK_DB) $(CHECKS_DIR)/scan

check-four-state:
	scripts/four_state_sim.sh $(CHECKS_DIR)/four_state
