VIEWS_WORK ?= $(BUILD)/views
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extracted
VIEWS_CORES ?= 2
VIEWS_NAME = abacus_wss
VIEWS_OUT = $(VIEWS_WORK)/$(VIEWS_NAME)

# the flow's environment, with logs and scratch under VIEWS_WORK so that the flow's own folders are only read
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(VIEWS_WORK)/orfs) \
	WSS_SETUP_DIR=$(abspath $(FLOW_WORK)/setup) \
	NUM_CORES=$(VIEWS_CORES) \
	WSS_VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	WSS_VIEWS_DIR=$(abspath $(VIEWS_WORK)) \
	WSS_VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	run

VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast
VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)_$(mode)_$(corner).lib))

# each output is removed first, so that a failed session leaves no stale view behind
$(VIEWS_OUT).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	rm -f $@
	cp $< $@
	test -s $@

$(VIEWS_OUT)_slow.spef $(VIEWS_OUT)_fast.spef &: $(VIEWS_ODB) flow/views_spef.tcl
	@mkdir -p $(@D)
	rm -f $(VIEWS_OUT)_slow.spef $(VIEWS_OUT)_fast.spef
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/views_spef.tcl) RUN_LOG_NAME_STEM=views_spef
	test -s $(VIEWS_OUT)_slow.spef && test -s $(VIEWS_OUT)_fast.spef

$(VIEWS_OUT)_%.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_OUT)_slow.spef flow/views_sdc.tcl
	rm -f $@
	$(VIEWS_ORFS) WSS_VIEWS_MODE=$* RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$*
	test -s $@

# write_timing_model counts the clock port's driving cell into every arc, so the models take each mode's SDC
# without its driving cells
$(VIEWS_WORK)/orfs/%_model.sdc: $(VIEWS_OUT)_%.sdc
	@mkdir -p $(@D)
	rm -f $@
	grep -v '^set_driving_cell ' $< > $@
	test -s $@

# one session for each mode and corner, holding that corner's libraries only
define views_lib_rule
$(VIEWS_OUT)_$(1)_%.lib: $(VIEWS_OUT)_%.spef $(VIEWS_WORK)/orfs/$(1)_model.sdc $(VIEWS_ODB) flow/views_lib.tcl
	rm -f $$@
	$(VIEWS_ORFS) WSS_VIEWS_MODE=$(1) WSS_VIEWS_CORNER=$$* \
	  WSS_VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK)/orfs/$(1)_model.sdc) \
	  RUN_SCRIPT=$(abspath flow/views_lib.tcl) RUN_LOG_NAME_STEM=views_lib_$(1)_$$*
	test -s $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_lib_rule,$(mode))))

$(VIEWS_OUT).lef $(VIEWS_OUT).v $(VIEWS_OUT)_physical_pg.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	@mkdir -p $(@D)
	rm -f $(VIEWS_OUT).lef $(VIEWS_OUT).v $(VIEWS_OUT)_physical_pg.v
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract
	test -s $(VIEWS_OUT).lef && test -s $(VIEWS_OUT).v && test -s $(VIEWS_OUT)_physical_pg.v

views-gds: $(VIEWS_OUT).gds
views-lef: $(VIEWS_OUT).lef
views-verilog: $(VIEWS_OUT).v $(VIEWS_OUT)_physical_pg.v
views-spef: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)_$(corner).spef)
views-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)_$(mode).sdc)
views-lib: $(VIEWS_LIBS)
views: views-gds views-lef views-verilog views-spef views-sdc views-lib

views-clean:
	rm -rf $(VIEWS_WORK)

.PHONY: views views-gds views-lef views-verilog views-spef views-sdc views-lib views-clean

# views check: every view present, parsed, and naming every port of the RTL top
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_DIE_AREA = $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/views/check_views.py --rtl rtl/abacus_wss.sv --name $(VIEWS_NAME) \
	--die-area $(VIEWS_DIE_AREA) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)
VIEWS_CHECK_WORK ?= $(VIEWS_WORK)/check_fails

views-check:
	$(VIEWS_CHECK) --views $(VIEWS_WORK)

# Each case links the good views into a folder of its own and replaces one file with a copy that lacks one port.
# It passes only when the check fails with that port's FAIL line and no other.
VIEWS_DEFECT_CASES = lef:$(VIEWS_NAME).lef:axi_rdata[7] liberty:$(VIEWS_NAME)_shift_fast.lib:cpl1_ready

views-check-fails:
	@set -f; for case in $(VIEWS_DEFECT_CASES); do \
	  kind=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; port=$${rest#*:}; \
	  folder=$(VIEWS_CHECK_WORK)/$$kind; \
	  rm -rf $$folder && mkdir -p $$folder && \
	  for view in $(wildcard $(abspath $(VIEWS_WORK))/$(VIEWS_NAME)*.*); do ln -s $$view $$folder/; done && \
	  rm -f $$folder/$$file && \
	  python3 tests/cases/views_missing_port.py $$kind $(VIEWS_WORK)/$$file $$folder/$$file "$$port" || exit 1; \
	  $(VIEWS_CHECK) --views $$folder > $$folder.log 2>&1; status=$$?; \
	  cat $$folder.log; \
	  expected="FAIL $$file: port $$port missing"; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL views-check-fails: $$kind case ended with status $$status, not 1"; exit 1; fi; \
	  if ! grep -qxF "$$expected" $$folder.log; then \
	    echo "FAIL views-check-fails: $$kind case lacks '$$expected'"; exit 1; fi; \
	  if grep '^FAIL ' $$folder.log | grep -vxF "$$expected" | grep -q .; then \
	    echo "FAIL views-check-fails: $$kind case failed for another reason as well"; exit 1; fi; \
	  echo "views-check-fails: the $$kind case fails on $$port as expected"; \
	done

.PHONY: views-check views-check-fails

# rc fit: OpenRCX on the routed database, and the global-route estimate against it
RC_FIT_WORK ?= $(VIEWS_WORK)/rc_fit
RC_ROUTED_ODB ?= $(VIEWS_ODB)
RC_REFERENCE ?= $(VIEWS_OUT)_slow.spef
RC_GRT_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
RC_FILE ?= flow/layer_rc_fit.tcl
RC_SCALED_FILE ?= tests/cases/rc_scaled.tcl
RC_PATHS ?= 500
RC_TOLERANCE ?= 0.05

RC_ORFS = $(VIEWS_ORFS) RUN_SCRIPT=$(abspath scripts/rc_fit/$(1).tcl) RUN_LOG_NAME_STEM=rc_$(2)

$(RC_FIT_WORK)/layer_rc.tcl: $(RC_ROUTED_ODB) scripts/rc_fit/extract.tcl scripts/rc_fit/fit.py
	@mkdir -p $(@D)
	rm -f $(@D)/nets.tsv $@
	$(call RC_ORFS,extract,extract) WSS_RC_DIR=$(abspath $(@D)) WSS_RC_ODB=$(abspath $<)
	python3 scripts/rc_fit/fit.py $(@D)/nets.tsv $@ --report $(@D)/fit.rpt

# The timing sessions run on every call, because their inputs are chosen by variable and a table left from other
# inputs would pass unnoticed.
$(RC_FIT_WORK)/extracted.tsv: $(RC_ROUTED_ODB) $(RC_REFERENCE) rc-rerun
	@mkdir -p $(@D)
	rm -f $@
	$(call RC_ORFS,paths,extracted) WSS_RC_ODB=$(abspath $(RC_ROUTED_ODB)) WSS_RC_PARASITICS=$(abspath $(RC_REFERENCE)) \
	  WSS_RC_PATHS=$(RC_PATHS) WSS_RC_OUTPUT=$(abspath $@)

$(RC_FIT_WORK)/estimated.tsv: $(RC_FIT_WORK)/extracted.tsv $(RC_GRT_ODB) $(RC_FILE) rc-rerun
	rm -f $@
	$(call RC_ORFS,paths,estimated) WSS_RC_ODB=$(abspath $(RC_GRT_ODB)) WSS_RC_PARASITICS=$(abspath $(RC_FILE)) \
	  WSS_RC_ENDPOINTS=$(abspath $<) WSS_RC_OUTPUT=$(abspath $@)

$(RC_FIT_WORK)/scaled.tsv: $(RC_FIT_WORK)/extracted.tsv $(RC_GRT_ODB) $(RC_SCALED_FILE) rc-rerun
	rm -f $@
	$(call RC_ORFS,paths,scaled) WSS_RC_ODB=$(abspath $(RC_GRT_ODB)) WSS_RC_PARASITICS=$(abspath $(RC_SCALED_FILE)) \
	  WSS_RC_ENDPOINTS=$(abspath $<) WSS_RC_OUTPUT=$(abspath $@)

rc-fit: $(RC_FIT_WORK)/layer_rc.tcl

# the fit that the flow reads before routing, kept in flow/ and named by the run whose database it came from
RC_RUN ?= $(error name the run of RC_ROUTED_ODB with RC_RUN=)
rc-fit-update: $(RC_FIT_WORK)/layer_rc.tcl
	{ echo '# generated by scripts/rc_fit/fit.py (make rc-fit-update) from the routed database of run $(RC_RUN); do not edit'; \
	  tail -n +2 $<; } > flow/layer_rc_fit.tcl

rc-compare: $(RC_FIT_WORK)/extracted.tsv $(RC_FIT_WORK)/estimated.tsv
	python3 scripts/rc_fit/compare.py $^ --paths $(RC_PATHS) --tolerance $(RC_TOLERANCE) --report $(RC_FIT_WORK)/compare.rpt

# passes only when the comparison ran to the end and found paths outside the tolerance (exit status 1)
rc-compare-fails: $(RC_FIT_WORK)/extracted.tsv $(RC_FIT_WORK)/scaled.tsv
	python3 scripts/rc_fit/compare.py $^ --paths $(RC_PATHS) --tolerance $(RC_TOLERANCE) \
	  --report $(RC_FIT_WORK)/compare_scaled.rpt; test $$? -eq 1

rc-rerun:

.PHONY: rc-fit rc-fit-update rc-compare rc-compare-fails rc-rerun

# hold margins by endpoint class: the drop from the global-route estimate to extraction at FF, beside each margin
HOLD_WORK ?= $(BUILD)/margins/hold
HOLD_SLACK_MAX ?= 60
HOLD_ORFS = $(VIEWS_ORFS) RUN_SCRIPT=$(abspath scripts/margins/hold_slack.tcl) RUN_LOG_NAME_STEM=hold_$(1) \
	WSS_HOLD_SLACK_MAX=$(HOLD_SLACK_MAX)
HOLD_MARGINS = python3 scripts/margins/hold_margins.py $(HOLD_WORK)/estimated.tsv $(HOLD_WORK)/extracted.tsv \
	--functional-margin $(call flow_setting,HOLD_SLACK_MARGIN) --sram-margin $(call flow_setting,WSS_HOLD_MARGIN_SRAM) \
	--run $(MARGINS_RUN)

$(HOLD_WORK)/estimated.tsv: $(FLOW_RESULTS)/5_1_grt.odb flow/layer_rc_fit.tcl scripts/margins/hold_slack.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call HOLD_ORFS,estimated) WSS_HOLD_ODB=$(abspath $<) WSS_HOLD_PARASITICS=$(abspath flow/layer_rc_fit.tcl) \
	  WSS_HOLD_OUTPUT=$(abspath $@)

$(HOLD_WORK)/extracted.tsv: $(VIEWS_ODB) $(VIEWS_OUT)_fast.spef scripts/margins/hold_slack.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call HOLD_ORFS,extracted) WSS_HOLD_ODB=$(abspath $<) WSS_HOLD_PARASITICS=$(abspath $(VIEWS_OUT)_fast.spef) \
	  WSS_HOLD_OUTPUT=$(abspath $@)

hold-margins: $(HOLD_WORK)/estimated.tsv $(HOLD_WORK)/extracted.tsv
	$(HOLD_MARGINS) --scan-margin $(call flow_setting,WSS_HOLD_MARGIN_SCAN) --report $(HOLD_WORK)/hold_margins.rpt

# passes only when a scan margin of 1 ps, over a band that still holds the links repaired to the real margin, is
# found too small on the same tables (exit status 1)
hold-margins-fails: $(HOLD_WORK)/estimated.tsv $(HOLD_WORK)/extracted.tsv
	$(HOLD_MARGINS) --scan-margin 1 --band 40 --report $(HOLD_WORK)/hold_margins_small.rpt; test $$? -eq 1

.PHONY: hold-margins hold-margins-fails
