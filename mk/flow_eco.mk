# timing ECO on the routed database, in a variant of its own
ECO_RESULTS = $(patsubst %/base,%/eco,$(FLOW_RESULTS))
ECO_REPORTS = $(subst /results/,/reports/,$(ECO_RESULTS))
ECO_REPORT = $(ECO_REPORTS)/eco.rpt
ECO_LOGS = $(subst /results/,/logs/,$(ECO_RESULTS))
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
# passes of one route attempt; release-7's first attempt kept the same 2 violations from its 3rd pass to its 20th,
# and the next attempt, with their nets routed again, ended clean in 3
ECO_ROUTE_PASSES ?= 10
# routes of the ECO nets; each one stopped by DRT-1231 adds the pin's net to the next, and each one that leaves
# violations adds the nets they name (release-5: two M2 shorts between new nets and held ones)
ECO_ACCESS_ATTEMPTS ?= 12
# scan-enable nets with an SE pin this close (um) to a touched pin are routed again with the touched nets; 0 turns
# this off (release-6: 241 such nets at 10 um, 85 min of routing, one corner spacing that the router did not count)
ECO_SCAN_ENABLE_RADIUS ?= 0
ECO_REROUTE_NETS ?=
ECO_EDITS ?=
ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=eco WSS_ECO_BASE=$(abspath $(FLOW_RESULTS)) \
	WSS_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) WSS_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) WSS_ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) WSS_ECO_SCAN_ENABLE_RADIUS=$(ECO_SCAN_ENABLE_RADIUS) \
	WSS_ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" WSS_ECO_EDITS="$(if $(ECO_EDITS),$(abspath $(ECO_EDITS)))"

# Without edits the base results are copied through. Cell swaps of one footprint skip the routing, and
# flow/eco.tcl then writes 6_1_fill.odb itself.
$(ECO_REPORT): $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.spef \
		$(wildcard flow/eco*.tcl) flow/vt.tcl $(ECO_EDITS)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $@ $(ECO_REPORTS)/eco_draft.rpt $(ECO_RESULTS)/6_eco_* $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.*
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_start.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco_edit
	if [ -s $(ECO_RESULTS)/6_eco_nets.txt ]; then \
	  attempt=1; \
	  until $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=6_eco_route; do \
	    if [ $$attempt -ge $(ECO_ACCESS_ATTEMPTS) ]; then exit 1; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/6_eco_route.log | head -1); \
	    if [ -n "$$pin" ]; then \
	      echo "eco: route attempt $$attempt stopped on $$pin without an access point, its net is routed again"; \
	      echo "$$pin" >> $(ECO_RESULTS)/6_eco_access_pins.txt; \
	    else \
	      nets=$$(sed -n 's/.*violations remain after the detailed route.*(nets \(.*\))$$/\1/p' $(ECO_LOGS)/6_eco_route.log | head -1); \
	      added=0; \
	      for net in $$nets; do \
	        if ! grep -qxF -- "$$net" $(ECO_RESULTS)/6_eco_violation_nets.txt 2>/dev/null; then \
	          printf '%s\n' "$$net" >> $(ECO_RESULTS)/6_eco_violation_nets.txt; added=$$((added + 1)); \
	        fi; \
	      done; \
	      if [ $$added -eq 0 ]; then exit 1; fi; \
	      echo "eco: route attempt $$attempt left violations, their $$added nets are routed again"; \
	    fi; \
	    cp $(ECO_LOGS)/6_eco_route.log $(ECO_LOGS)/6_eco_route_$$attempt.log; \
	    attempt=$$((attempt + 1)); \
	  done && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=6_eco_finish; \
	fi
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  $(ECO_ORFS) do-6_report do-gds && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	else \
	  for kind in odb gds v def sdc spef; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO_RESULTS)/; done; \
	fi
	mv $(ECO_REPORTS)/eco_draft.rpt $@
	@cat $@

eco: $(ECO_REPORT)

.PHONY: eco
