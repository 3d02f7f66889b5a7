FLOW_HOME ?= /opt/orfs/flow
comma = ,
FLOW_WORK ?= $(BUILD)/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/abacus_wss/base

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	WSS_RTL="$(abspath $(FLOW_RTL))"

# stage inputs hashed by content: each stage's files and its own section of flow/config.mk
FLOW_SYNTH_INPUTS = $(FLOW_RTL) constraints/func.sdc flow/synth_report.tcl $(FLOW_WORK)/setup/technology.mk
FLOW_FLOORPLAN_INPUTS = $(wildcard flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/power_sources.tcl flow/scan_replace.tcl)
FLOW_PLACE_INPUTS = $(wildcard flow/scan_stitch.tcl flow/resize.tcl flow/place_report.tcl flow/report.tcl flow/vt.tcl)
FLOW_CTS_INPUTS = $(wildcard flow/cts_pre.tcl flow/cts_post.tcl flow/report.tcl flow/vt.tcl) constraints/func.sdc
FLOW_ROUTE_INPUTS = $(wildcard flow/route_*.tcl)
FLOW_FINAL_INPUTS = $(wildcard flow/final_*.tcl)

define flow_stamp
	@new=$$({ cat $(2) /dev/null; sed -n '$(3)' flow/config.mk; } | sha256sum | cut -c1-64); \
	old=$$(cat $(FLOW_WORK)/stamps/$(1).sha 2>/dev/null || true); \
	if [ "$$new" != "$$old" ]; then echo $$new > $(FLOW_WORK)/stamps/$(1).sha; echo "flow: $(1) inputs changed"; fi
endef

$(FLOW_WORK)/setup/technology.mk: flow/setup.tcl flow/config.mk
	@mkdir -p $(dir $@)
	$(FLOW_ORFS) WSS_SETUP_RUN=1 run RUN_SCRIPT=$(abspath flow/setup.tcl) RUN_LOG_NAME_STEM=setup

flow-stamps: $(FLOW_WORK)/setup/technology.mk
	@mkdir -p $(FLOW_WORK)/stamps
	$(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS),1$(comma)/^# floorplan/p)
	$(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),/^# floorplan/$(comma)/^# placement/p)
	$(call flow_stamp,place,$(FLOW_PLACE_INPUTS),/^# placement/$(comma)/^# clock tree/p)
	$(call flow_stamp,cts,$(FLOW_CTS_INPUTS),/^# clock tree/$(comma)/^# global route/p)
	$(call flow_stamp,route,$(FLOW_ROUTE_INPUTS),/^# global route/$(comma)/^# stage inputs/p)
	$(call flow_stamp,final,$(FLOW_FINAL_INPUTS),/^# stage inputs/$(comma)/^# stage inputs/p)

synth: flow-stamps
	$(FLOW_ORFS) synth
	@cat $(FLOW_WORK)/reports/asap7/abacus_wss/base/synth_cells.rpt

floorplan: flow-stamps
	$(FLOW_ORFS) floorplan

place: flow-stamps
	$(FLOW_ORFS) place
	@cat $(FLOW_WORK)/reports/asap7/abacus_wss/base/place_summary.rpt

cts: flow-stamps
	$(FLOW_ORFS) cts
	@cat $(FLOW_WORK)/reports/asap7/abacus_wss/base/cts_summary.rpt

grt: flow-stamps
	$(FLOW_ORFS) grt
	@cat $(FLOW_WORK)/reports/asap7/abacus_wss/base/grt_summary.rpt

route: flow-stamps
	$(FLOW_ORFS) route

final: flow-stamps
	$(FLOW_ORFS) finish

flow-settings: $(FLOW_WORK)/setup/technology.mk
	$(FLOW_ORFS) wss-settings

# floorplan and scan targets on the placed database
flow-check: flow-settings
	WSS_SETTINGS=$(FLOW_WORK)/settings.tcl WSS_ODB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-check-fails: flow-settings
	! WSS_SETTINGS="$(FLOW_WORK)/settings.tcl tests/cases/check_floorplan_m9.tcl" WSS_ODB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-early:
	signoff run signoff/abacus_wss.toml --early $(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)

.PHONY: flow-stamps synth floorplan place cts grt route final flow-settings flow-check flow-check-fails flow-early flow-clean
