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

.PHONY: synth floorplan place pictures cts global-route route eco final gds views views-1.0 views-check views-check-1.0 views-check-faults signoff signoff-1.0 signoff-eco1 ci check-floorplan power-sources early clean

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
	$(call stage,5_cts,$(BUILD_DIR)/4_place.key $(TIMING) flow/scan.tcl flow/5_cts.tcl $(BLOCK)/clock.tcl,$(BUILD_DIR)/5_cts.odb,$(OPENROAD) flow/5_cts.tcl)

global-route: cts
	$(call stage,6_global_route,$(BUILD_DIR)/5_cts.key $(TIMING) flow/6_global_route.tcl,$(BUILD_DIR)/6_global_route.odb,$(OPENROAD) flow/6_global_route.tcl)

route: global-route
	$(call stage,6_route,$(BUILD_DIR)/6_global_route.key $(TIMING) flow/6_route.tcl,$(BUILD_DIR)/6_route.odb,$(OPENROAD) flow/6_route.tcl)

eco: route
	$(call stage,6_eco,$(BUILD_DIR)/6_route.key $(TIMING) flow/6_eco.tcl,$(BUILD_DIR)/6_eco.odb,$(OPENROAD) flow/6_eco.tcl)

final: eco
	$(call stage,7_final,$(BUILD_DIR)/6_eco.key $(TIMING) flow/7_final.tcl,$(BUILD_DIR)/7_final.odb,$(OPENROAD) flow/7_final.tcl)

gds: final
	$(call stage,8_gds,$(BUILD_DIR)/7_final.key flow/8_gds.py,$(BUILD_DIR)/7_final.gds,klayout -zz -r flow/8_gds.py)

# make views writes the views of both releases, and make views-check reads both back.
views: views-1.0 eco1-views

views-1.0: gds
	$(call stage,9_views,$(BUILD_DIR)/7_final.key $(BUILD_DIR)/8_gds.key $(TIMING) flow/9_views.tcl constraints/shift.sdc,$(BUILD_DIR)/views/$(DESIGN).lef,\
	  $(OPENROAD) flow/9_views.tcl && VIEW_MODE=func $(OPENROAD) flow/9_views.tcl && VIEW_MODE=shift $(OPENROAD) flow/9_views.tcl && \
	  VIEW_CORNER=slow $(OPENROAD) flow/9_views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/9_views.tcl)

# Release 1.1 is a functional ECO on the release 1.0 final database. The patches in eco/
# apply to a copy of the sources in its own build folder, and the patched RTL is
# synthesized with the release 1.0 script and settings. The cone stage writes a routed
# database under the routed stage's name, and the release 1.0 ECO, final, GDS and views
# scripts then run on it unchanged.
ECO1 := $(DESIGN)_eco1
ECO1_DIR ?= build/$(ECO1)
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_SIGNOFF_OUT ?= build/signoff/$(ECO1)
ECO1_OPENROAD := BUILD_DIR=$(ECO1_DIR) $(OPENROAD)

.PHONY: eco1-source eco1-bench-1.0 eco1-synth eco1-route eco1-eco eco1-final eco1-gds eco1-views eco1-views-check eco1-lef-check eco1-checks

eco1-source:
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb tests design.json $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < eco/eco1.patch
	@mkdir -p $(ECO1_SRC)/flow
	@cp flow/6_eco.tcl $(ECO1_SRC)/flow/
	@patch -s -p1 -d $(ECO1_SRC) < eco/eco1_flow.patch
	@python3 scripts/eco_design.py $(ECO1_SRC)
	@python3 model/generate_cases.py --release 1.1 --cases $(ECO1_SRC)/tests/cases --check
	@echo "eco1-source: eco/eco1.patch applied in $(ECO1_SRC)"

# every release 1.0 bench run on the patched RTL
eco1-bench-1.0: eco1-source
	signoff run signoff/$(ECO1).toml --only design,bench -D design_file=design_1_0.json -D eco=$(ECO1_DIR) --out build/signoff/$(ECO1)-bench-1.0

eco1-synth: eco1-source
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)"

eco1-route: eco1-synth final
	$(call stage_in,$(ECO1_DIR),6_route,$(ECO1_DIR)/1_synth.key $(BUILD_DIR)/7_final.key $(TIMING) flow/eco1.tcl scripts/eco_cone.py,$(ECO1_DIR)/6_route.odb,ECO_START=$(BUILD_DIR)/7_final.odb $(ECO1_OPENROAD) flow/eco1.tcl)

# The release 1.0 ECO stage's marker check took the escapes out of net names, which
# loses a bracketed neighbour (run 24); release 1.1 runs a copy with eco/eco1_flow.patch.
eco1-eco: eco1-route
	$(call stage_in,$(ECO1_DIR),6_eco,$(ECO1_DIR)/6_route.key $(TIMING) $(ECO1_SRC)/flow/6_eco.tcl,$(ECO1_DIR)/6_eco.odb,$(ECO1_OPENROAD) $(ECO1_SRC)/flow/6_eco.tcl)

eco1-final: eco1-eco
	$(call stage_in,$(ECO1_DIR),7_final,$(ECO1_DIR)/6_eco.key $(TIMING) flow/7_final.tcl,$(ECO1_DIR)/7_final.odb,$(ECO1_OPENROAD) flow/7_final.tcl)

eco1-gds: eco1-final
	$(call stage_in,$(ECO1_DIR),8_gds,$(ECO1_DIR)/7_final.key flow/8_gds.py,$(ECO1_DIR)/7_final.gds,BUILD_DIR=$(ECO1_DIR) klayout -zz -r flow/8_gds.py)

eco1-views: eco1-gds views-1.0
	$(call stage_in,$(ECO1_DIR),9_views,$(ECO1_DIR)/7_final.key $(ECO1_DIR)/8_gds.key $(TIMING) flow/9_views.tcl constraints/shift.sdc,$(ECO1_DIR)/views/$(DESIGN).lef,\
	  $(ECO1_OPENROAD) flow/9_views.tcl && VIEW_MODE=func $(ECO1_OPENROAD) flow/9_views.tcl && VIEW_MODE=shift $(ECO1_OPENROAD) flow/9_views.tcl && \
	  VIEW_CORNER=slow $(ECO1_OPENROAD) flow/9_views.tcl && VIEW_CORNER=fast $(ECO1_OPENROAD) flow/9_views.tcl)

# The views of release 1.1 are read back as those of release 1.0, and integration keeps
# the release 1.0 LEF, so the two must be equal.
eco1-views-check:
	@status=0; \
	$(MAKE) --no-print-directory views-check-1.0 BUILD_DIR=$(ECO1_DIR) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco1-lef-check || status=1; \
	exit $$status

eco1-lef-check:
	@test -f $(BUILD_DIR)/views/$(DESIGN).lef -a -f $(ECO1_DIR)/views/$(DESIGN).lef \
	  || { echo "views check: FAIL, a LEF of release 1.0 or 1.1 is missing"; exit 1; }
	@cmp -s $(BUILD_DIR)/views/$(DESIGN).lef $(ECO1_DIR)/views/$(DESIGN).lef \
	  || { echo "views check: FAIL, release 1.1 LEF differs from release 1.0 LEF"; exit 1; }
	@echo "views check: release 1.1 LEF equals release 1.0 LEF"

eco1-checks:
	@status=0; \
	CHECK_DB=$(ECO1_DIR)/7_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k --no-print-directory scan-shift reset-x-netlist fanout-slvt BUILD_DIR=$(ECO1_DIR) || status=1; \
	$(MAKE) --no-print-directory eco1-views-check || status=1; \
	exit $$status

# Each view is read back in the tool that takes it at the top, and every step runs even
# after another has failed, so that one run lists every problem.
VIEWS_CHECK := $(BUILD_DIR)/views_check
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECK_STA := sta -no_init -threads 2 -exit

views-check:
	@status=0; \
	$(MAKE) --no-print-directory views-check-1.0 || status=1; \
	$(MAKE) --no-print-directory eco1-views-check || status=1; \
	exit $$status

views-check-1.0:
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

# Both releases are signed off in one run. The own checks run on each final layout after
# its sign-off run, and each failure fails the target. Release 1.0 is signed off while
# the ECO of release 1.1 runs, and the sign-off of release 1.1 follows that of 1.0, so
# that the two sign-off runs never write the run table at once. Each part writes its
# status, and the target fails if either part failed or did not end.
signoff:
	@rm -f $(BUILD_DIR)/signoff.status $(ECO1_DIR)/signoff.status
	@$(MAKE) --no-print-directory -j2 -k signoff-1.0 signoff-eco1 || true
	@s10=$$(cat $(BUILD_DIR)/signoff.status 2>/dev/null || echo missing); \
	s11=$$(cat $(ECO1_DIR)/signoff.status 2>/dev/null || echo missing); \
	echo "signoff: release 1.0 status $$s10, release 1.1 status $$s11"; \
	test "$$s10" = 0 -a "$$s11" = 0

signoff-1.0: views-1.0 check-floorplan
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(BUILD_DIR)/7_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -j1 -k scan-shift reset-x-netlist fanout-slvt views-check-1.0 || status=1; \
	echo $$status > $(BUILD_DIR)/signoff.status; \
	echo "signoff-1.0: status $$status"

signoff-eco1: eco1-views | signoff-1.0
	@status=0; \
	signoff run signoff/$(ECO1).toml -D build=$(BUILD_DIR) -D eco=$(ECO1_DIR) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -j1 eco1-bench-1.0 || status=1; \
	$(MAKE) -j1 eco1-checks || status=1; \
	echo $$status > $(ECO1_DIR)/signoff.status; \
	echo "signoff-eco1: status $$status"

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -D build=$(BUILD_DIR) --out build/signoff/ci
	$(MAKE) row-masks
	$(MAKE) eco1-source
	signoff run signoff/$(ECO1).toml --only lock,design,bench -D eco=$(ECO1_DIR) --out build/signoff/ci-$(ECO1)
	$(MAKE) eco1-bench-1.0
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD_DIR)

include scripts/checks.mk
