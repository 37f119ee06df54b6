BUILD_DIR ?= build/meshlet_binner
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
FINAL_NETLIST ?= $(BUILD_DIR)/7_final.v
FINAL_DB ?= $(BUILD_DIR)/7_final.odb
FINAL_SPEF ?= $(BUILD_DIR)/7_final.spef
REPORT_DIR ?= $(BUILD_DIR)
CHECK_LEF ?= $(BUILD_DIR)/views/meshlet_binner.lef

.PHONY: checks scan-shift reset-x reset-x-netlist fanout-slvt clock-tree hold-cells lef-check hold-table row-masks

checks: scan-shift reset-x reset-x-netlist fanout-slvt clock-tree hold-cells lef-check

scan-shift:
	BUILD_DIR=$(BUILD_DIR) SCAN_NETLIST=$(FINAL_NETLIST) python3 scripts/scan_shift.py

reset-x:
	BUILD_DIR=$(BUILD_DIR) python3 scripts/reset_x.py

reset-x-netlist:
	BUILD_DIR=$(BUILD_DIR) RESET_NETLIST=$(FINAL_NETLIST) python3 scripts/reset_x.py

fanout-slvt:
	BUILD_DIR=$(BUILD_DIR) CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_fanout_slvt.tcl

# Skew and insertion delay at the flop clock pins in func mode, one corner a session.
# Both corners run even when the first fails, so that one run gives every figure.
clock-tree:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for corner in slow fast; do \
	  log=$(REPORT_DIR)/clock_tree_$$corner.log; \
	  CHECK_CORNER=$$corner BUILD_DIR=$(BUILD_DIR) CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) REPORT_DIR=$(REPORT_DIR) \
	    timeout 900 $(OPENROAD) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep '^clock tree' $$log | grep -v -e ' latest ' -e ' earliest '; \
	  grep -q '^clock tree: .. PASS$$' $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock tree: FAIL, logs in $(REPORT_DIR)/clock_tree_*.log"; exit 1; fi; \
	echo "clock tree: PASS"

hold-cells:
	BUILD_DIR=$(BUILD_DIR) CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/hold_cells.tcl

# outline and pin shapes against the release 1.0 table
lef-check:
	@python3 scripts/lef_table.py $(CHECK_LEF)

# Hold endpoints at global route against the extracted layout, by class, and setup at SS.
# The route view routes the final netlist again and estimates it with HOLD_LAYER_RC
# over the kit's values; the kit's values alone are $(FLOW_HOME)/platforms/asap7/setRC.tcl.
HOLD_LAYER_RC ?= flow/meshlet_binner/layer_rc.tcl
HOLD_ROUTE_STAGE ?= 7_final
hold-table:
	@mkdir -p $(REPORT_DIR)/hold
	for view in route slow fast; do HOLD_VIEW=$$view HOLD_LAYER_RC=$(HOLD_LAYER_RC) HOLD_ROUTE_STAGE=$(HOLD_ROUTE_STAGE) HOLD_DIR=$(REPORT_DIR)/hold BUILD_DIR=$(BUILD_DIR) \
	  $(OPENROAD) scripts/hold_views.tcl > $(REPORT_DIR)/hold_$$view.log 2>&1 || { tail -5 $(REPORT_DIR)/hold_$$view.log; exit 1; }; done
	BUILD_DIR=$(BUILD_DIR) HOLD_DIR=$(REPORT_DIR)/hold python3 scripts/hold_table.py

# multiplier row bits left unregistered by the masks, proved constant for every input
row-masks:
	@mkdir -p $(BUILD_DIR)
	@timeout 120 $(YOSYS) -q -l $(BUILD_DIR)/row_masks.log tests/proofs/row_masks.ys > /dev/null 2>&1 \
	  || { grep -E '^(ERROR|Assertion failed|  \\)|FAIL' $(BUILD_DIR)/row_masks.log; echo "row masks: FAIL, log in $(BUILD_DIR)/row_masks.log"; exit 1; }
	@grep -c 'no model found: SUCCESS' $(BUILD_DIR)/row_masks.log | grep -qx 2 \
	  || { echo "row masks: FAIL, both proofs not found in $(BUILD_DIR)/row_masks.log"; exit 1; }
	@echo "row masks: PASS (mlb_fp_mul ROW_HELD, mlb_fp_lane PAIR_HELD)"
