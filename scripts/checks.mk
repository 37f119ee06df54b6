BUILD_DIR ?= build/meshlet_binner
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
FINAL_NETLIST ?= $(BUILD_DIR)/7_final.v
FINAL_DB ?= $(BUILD_DIR)/7_final.odb

.PHONY: checks scan-shift reset-x reset-x-netlist fanout-slvt hold-table row-masks

checks: scan-shift reset-x reset-x-netlist fanout-slvt

scan-shift:
	BUILD_DIR=$(BUILD_DIR) SCAN_NETLIST=$(FINAL_NETLIST) python3 scripts/scan_shift.py

reset-x:
	BUILD_DIR=$(BUILD_DIR) python3 scripts/reset_x.py

reset-x-netlist:
	BUILD_DIR=$(BUILD_DIR) RESET_NETLIST=$(FINAL_NETLIST) python3 scripts/reset_x.py

fanout-slvt:
	BUILD_DIR=$(BUILD_DIR) CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_fanout_slvt.tcl

# hold endpoints at global route against the extracted layout, by class
hold-table:
	for view in route slow fast; do HOLD_VIEW=$$view BUILD_DIR=$(BUILD_DIR) $(OPENROAD) scripts/hold_views.tcl > $(BUILD_DIR)/hold_$$view.log 2>&1 || exit 1; done
	BUILD_DIR=$(BUILD_DIR) python3 scripts/hold_table.py

# multiplier row bits left unregistered by the masks, proved constant for every input
row-masks:
	@mkdir -p $(BUILD_DIR)
	@timeout 120 $(YOSYS) -q -l $(BUILD_DIR)/row_masks.log tests/proofs/row_masks.ys > /dev/null 2>&1 \
	  || { grep -E '^(ERROR|Assertion failed|  \\)|FAIL' $(BUILD_DIR)/row_masks.log; echo "row masks: FAIL, log in $(BUILD_DIR)/row_masks.log"; exit 1; }
	@grep -c 'no model found: SUCCESS' $(BUILD_DIR)/row_masks.log | grep -qx 2 \
	  || { echo "row masks: FAIL, both proofs not found in $(BUILD_DIR)/row_masks.log"; exit 1; }
	@echo "row masks: PASS (mlb_fp_mul ROW_HELD, mlb_fp_lane PAIR_HELD)"
