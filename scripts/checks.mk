BUILD_DIR ?= build/meshlet_binner
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
FINAL_NETLIST ?= $(BUILD_DIR)/7_final.v
FINAL_DB ?= $(BUILD_DIR)/7_final.odb

.PHONY: checks scan-shift reset-x reset-x-netlist fanout-slvt

checks: scan-shift reset-x reset-x-netlist fanout-slvt

scan-shift:
	BUILD_DIR=$(BUILD_DIR) SCAN_NETLIST=$(FINAL_NETLIST) python3 scripts/scan_shift.py

reset-x:
	BUILD_DIR=$(BUILD_DIR) python3 scripts/reset_x.py

reset-x-netlist:
	BUILD_DIR=$(BUILD_DIR) RESET_NETLIST=$(FINAL_NETLIST) python3 scripts/reset_x.py

fanout-slvt:
	BUILD_DIR=$(BUILD_DIR) CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_fanout_slvt.tcl
