VIEWS_WORK ?= $(BUILD)/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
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

# each output is removed first, so that a failed session leaves no stale view behind
$(VIEWS_OUT).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)_slow.spef $(VIEWS_OUT)_fast.spef &: $(VIEWS_ODB) flow/views_spef.tcl
	@mkdir -p $(@D)
	rm -f $(VIEWS_OUT)_slow.spef $(VIEWS_OUT)_fast.spef
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/views_spef.tcl) RUN_LOG_NAME_STEM=views_spef
	test -s $(VIEWS_OUT)_slow.spef && test -s $(VIEWS_OUT)_fast.spef

$(VIEWS_OUT)_%.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_OUT)_slow.spef flow/views_sdc.tcl
	rm -f $@
	$(VIEWS_ORFS) WSS_VIEWS_MODE=$* RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$*
	test -s $@

# write_timing_model counts the clock port's driving cell into every arc, so the models take the functional SDC
# without its driving cells
$(VIEWS_WORK)/orfs/func_model.sdc: $(VIEWS_OUT)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_OUT)_%.lib: $(VIEWS_OUT)_%.spef $(VIEWS_WORK)/orfs/func_model.sdc $(VIEWS_ODB) flow/views_lib.tcl
	rm -f $@
	$(VIEWS_ORFS) WSS_VIEWS_CORNER=$* WSS_VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK)/orfs/func_model.sdc) \
	  RUN_SCRIPT=$(abspath flow/views_lib.tcl) RUN_LOG_NAME_STEM=views_lib_$*
	test -s $@

$(VIEWS_OUT).lef $(VIEWS_OUT).v $(VIEWS_OUT)_pg.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	@mkdir -p $(@D)
	rm -f $(VIEWS_OUT).lef $(VIEWS_OUT).v $(VIEWS_OUT)_pg.v
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract
	test -s $(VIEWS_OUT).lef && test -s $(VIEWS_OUT).v && test -s $(VIEWS_OUT)_pg.v

views-gds: $(VIEWS_OUT).gds
views-lef: $(VIEWS_OUT).lef
views-verilog: $(VIEWS_OUT).v $(VIEWS_OUT)_pg.v
views-spef: $(VIEWS_OUT)_slow.spef $(VIEWS_OUT)_fast.spef
views-sdc: $(VIEWS_OUT)_func.sdc $(VIEWS_OUT)_shift.sdc
views-lib: $(VIEWS_OUT)_slow.lib $(VIEWS_OUT)_fast.lib
views: views-gds views-lef views-verilog views-spef views-sdc views-lib

views-clean:
	rm -rf $(VIEWS_WORK)

.PHONY: views views-gds views-lef views-verilog views-spef views-sdc views-lib views-clean

# rc fit: OpenRCX on the routed database, and the global-route estimate against it
RC_FIT_WORK ?= $(VIEWS_WORK)/rc_fit
RC_ROUTED_ODB ?= $(VIEWS_ODB)
RC_REFERENCE ?= $(VIEWS_OUT)_slow.spef
RC_GRT_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
RC_FILE ?= $(RC_FIT_WORK)/layer_rc.tcl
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

rc-compare: $(RC_FIT_WORK)/extracted.tsv $(RC_FIT_WORK)/estimated.tsv
	python3 scripts/rc_fit/compare.py $^ --paths $(RC_PATHS) --tolerance $(RC_TOLERANCE) --report $(RC_FIT_WORK)/compare.rpt

# passes only when the comparison ran to the end and found paths outside the tolerance (exit status 1)
rc-compare-fails: $(RC_FIT_WORK)/extracted.tsv $(RC_FIT_WORK)/scaled.tsv
	python3 scripts/rc_fit/compare.py $^ --paths $(RC_PATHS) --tolerance $(RC_TOLERANCE) \
	  --report $(RC_FIT_WORK)/compare_scaled.rpt; test $$? -eq 1

rc-rerun:

.PHONY: rc-fit rc-compare rc-compare-fails rc-rerun
