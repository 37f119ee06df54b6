DESIGN := meshlet_binner
BUILD_DIR ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_HOME BUILD_DIR RTL_FILES

# pictures need a display platform even in batch runs
export QT_QPA_PLATFORM ?= offscreen

OPENROAD := openroad -no_init -no_splash -threads 8 -exit
PICTURES := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 8
YOSYS := yosys
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=
BLOCK := flow/$(DESIGN)
COMMON := flow/common.tcl $(BLOCK)/setup.tcl
TIMING := $(COMMON) constraints/func.sdc

# A stage runs again only when the content of its inputs changes, because a fresh checkout
# has new dates. Each key chains the previous stage's key, so a change reaches every later stage.
define stage_in
@mkdir -p $(1)
@key=$$( { echo $(3); cat $(3); } | sha256sum | cut -c1-64 ); \
if [ -f $(1)/$(2).key ] && [ -f $(4) ] && [ "$$(cat $(1)/$(2).key)" = "$$key" ]; then \
  echo "$(2): up to date"; \
else \
  rm -f $(1)/$(2).key; \
  echo "$(2): running, log in $(1)/$(2).log"; \
  start=$$(date +%s); \
  { $(5); } > $(1)/$(2).log 2>&1 || { tail -40 $(1)/$(2).log; echo "$(2): failed"; exit 1; }; \
  echo "$(2): done in $$(( $$(date +%s) - start )) s"; \
  echo $$key > $(1)/$(2).key; \
fi
endef

stage = $(call stage_in,$(BUILD_DIR),$(1),$(2),$(3),$(4))

.PHONY: synth floorplan place pictures cts global-route route eco eco-vt final gds views views-check views-check-faults signoff ci check-floorplan power-sources early clean

# Synthesis hashes only the kit and synthesis part of the setup file, so that a setting of
# a later stage leaves the netlist alone.
synth:
	@mkdir -p $(BUILD_DIR)
	@sed -n '1,/^# floorplan/p' $(BLOCK)/setup.tcl > $(BUILD_DIR)/1_synth.settings
	$(call stage,1_synth,$(RTL_FILES) flow/1_synth.tcl $(BUILD_DIR)/1_synth.settings,$(BUILD_DIR)/1_synth.v,$(YOSYS) -c flow/1_synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/1_synth.key $(COMMON) flow/scan.tcl flow/2_floorplan.tcl $(BLOCK)/floorplan.tcl,$(BUILD_DIR)/2_floorplan.odb,$(OPENROAD) flow/2_floorplan.tcl)
	$(call stage,3_pdn,$(BUILD_DIR)/2_floorplan.key $(COMMON) flow/3_pdn.tcl,$(BUILD_DIR)/3_pdn.odb,$(OPENROAD) flow/3_pdn.tcl)

place: floorplan
	$(call stage,4_place,$(BUILD_DIR)/3_pdn.key $(TIMING) flow/scan.tcl flow/4_place.tcl $(BLOCK)/eco.tcl,$(BUILD_DIR)/4_place.odb,$(OPENROAD) flow/4_place.tcl)

cts: place
	$(call stage,5_cts,$(BUILD_DIR)/4_place.key $(TIMING) flow/scan.tcl flow/5_cts.tcl $(BLOCK)/clock.tcl $(BLOCK)/clock_balance.tcl,$(BUILD_DIR)/5_cts.odb,$(OPENROAD) flow/5_cts.tcl)

global-route: cts
	$(call stage,6_global_route,$(BUILD_DIR)/5_cts.key $(TIMING) flow/6_global_route.tcl $(BLOCK)/layer_rc.tcl,$(BUILD_DIR)/6_global_route.odb,$(OPENROAD) flow/6_global_route.tcl)

route: global-route
	$(call stage,6_route,$(BUILD_DIR)/6_global_route.key $(TIMING) flow/6_route.tcl,$(BUILD_DIR)/6_route.odb,$(OPENROAD) flow/6_route.tcl)

eco: route
	$(call stage,6_eco,$(BUILD_DIR)/6_route.key $(TIMING) flow/6_eco.tcl flow/scan.tcl $(BLOCK)/clock_balance.tcl $(BLOCK)/hold_leftovers.tcl,$(BUILD_DIR)/6_eco.odb,$(OPENROAD) flow/6_eco.tcl)

eco-vt: eco
	$(call stage,6_eco_vt,$(BUILD_DIR)/6_eco.key $(TIMING) flow/6_eco_vt.tcl,$(BUILD_DIR)/6_eco_vt.odb,$(OPENROAD) flow/6_eco_vt.tcl)

final: eco-vt
	$(call stage,7_final,$(BUILD_DIR)/6_eco_vt.key $(TIMING) flow/7_final.tcl,$(BUILD_DIR)/7_final.odb,$(OPENROAD) flow/7_final.tcl)

gds: final
	$(call stage,8_gds,$(BUILD_DIR)/7_final.key flow/8_gds.py,$(BUILD_DIR)/7_final.gds,klayout -zz -r flow/8_gds.py)

views: gds
	$(call stage,9_views,$(BUILD_DIR)/7_final.key $(BUILD_DIR)/8_gds.key $(TIMING) flow/9_views.tcl constraints/shift.sdc,$(BUILD_DIR)/views/$(DESIGN).lef,\
	  $(OPENROAD) flow/9_views.tcl && VIEW_MODE=func $(OPENROAD) flow/9_views.tcl && VIEW_MODE=shift $(OPENROAD) flow/9_views.tcl && \
	  VIEW_CORNER=slow $(OPENROAD) flow/9_views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/9_views.tcl)

# Each view is read back in the tool that takes it at the top, and every step runs even
# after another has failed, so that one run lists every problem.
VIEWS_CHECK := $(BUILD_DIR)/views_check
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECK_STA := sta -no_init -threads 2 -exit

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for corner in slow fast; do \
	  for step in flat model; do \
	    echo "views-check: $$step $$corner, log in $(VIEWS_CHECK)/$${step}_$$corner.log"; \
	    CHECK_CORNER=$$corner $(CHECK_OPENROAD) scripts/views_$$step.tcl > $(VIEWS_CHECK)/$${step}_$$corner.log 2>&1 \
	      || { grep -E '^(FAIL|Error)' $(VIEWS_CHECK)/$${step}_$$corner.log; echo "views-check: $$step $$corner failed"; status=1; }; \
	  done; \
	done; \
	python3 scripts/views_compare.py || status=1; \
	$${PYTHON_EXE:-python3} scripts/views_gds.py || status=1; \
	for mode in func shift; do \
	  echo "views-check: netlist $$mode, log in $(VIEWS_CHECK)/netlist_$$mode.log"; \
	  CHECK_MODE=$$mode CHECK_REPORT=$(SIGNOFF_OUT)/report.json $(CHECK_STA) scripts/views_netlist.tcl > $(VIEWS_CHECK)/netlist_$$mode.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(VIEWS_CHECK)/netlist_$$mode.log; echo "views-check: netlist $$mode failed"; status=1; }; \
	  tail -1 $(VIEWS_CHECK)/netlist_$$mode.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "views check: FAIL"; exit 1; fi; \
	echo "views check: PASS"

# each check of views-check, seen to fail on a spoilt copy of one view
views-check-faults:
	sh scripts/views_faults.sh

pictures: place
	PICTURE_STAGE=4_place $(PICTURES) flow/pictures.tcl > $(BUILD_DIR)/4_place.pictures.log 2>&1

# sign-off sources under the assumed bumps, for the [power] table of the configuration
power-sources: floorplan
	@$(OPENROAD) scripts/power_sources.tcl | sed -n '/^sources/,/^\]/p'

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb -D build=$(BUILD_DIR)

# The own checks run on the final layout after the sign-off run, and each failure fails
# the target. The status file records the outcome for the build folder.
signoff: views check-floorplan
	@rm -f $(BUILD_DIR)/signoff.status
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(BUILD_DIR)/7_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -j1 -k scan-shift reset-x-netlist fanout-slvt clock-tree hold-cells views-check lef-check || status=1; \
	echo $$status > $(BUILD_DIR)/signoff.status; \
	echo "signoff: status $$status"; \
	exit $$status

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -D build=$(BUILD_DIR) --out build/signoff/ci
	$(MAKE) row-masks
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD_DIR)

include scripts/checks.mk
