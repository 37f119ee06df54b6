BUILD_DIR ?= build/meshlet_binner
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
FINAL_NETLIST ?= $(BUILD_DIR)/7_final.v
FINAL_DB ?= $(BUILD_DIR)/7_final.odb

.PHONY: checks scan-shift reset-x reset-x-netlist fanout-slvt hold-table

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
