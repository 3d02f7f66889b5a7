# the test command of the README: what CI runs on every landing
CHECK_LOG = $(BUILD)/check
CHECK_SIGNOFF = signoff/abacus_wss.toml

CHECK_FUNCTION_STEPS = unit-xbar unit-csr unit-dep unit-pool bench icarus signoff-function
CHECK_FLOW_STEPS = synth place floorplan-targets floorplan-targets-fail signoff-early

unit-xbar:
	sh tests/xbar/run.sh

unit-csr:
	sh tests/csr/run.sh

unit-dep:
	sh tests/dep/run.sh

unit-pool:
	$(MAKE) -C tests/pool sim DEPTH=8 CYCLES=50000

unit-tests: unit-xbar unit-csr unit-dep unit-pool

bench: test

icarus: sim-icarus

signoff-function:
	signoff run $(CHECK_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/function

floorplan-targets: flow-check

floorplan-targets-fail: flow-check-fails

signoff-early:
	signoff run $(CHECK_SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

# Every step runs, and the closing line counts them. The flow and the function checks share nothing, so they run
# side by side, each on NUM_CORES threads and each list in its order.
check:
	@mkdir -p $(CHECK_LOG)
	@run_steps() { \
		for step in "$$@"; do \
			if $(MAKE) --no-print-directory $$step > $(CHECK_LOG)/$$step.log 2>&1; then \
				echo "PASS $$step"; \
			else \
				echo "FAIL $$step (log: $(CHECK_LOG)/$$step.log)"; tail -15 $(CHECK_LOG)/$$step.log | sed 's/^/    /'; \
			fi; \
		done; \
	}; \
	run_steps $(CHECK_FLOW_STEPS) > $(CHECK_LOG)/flow.result & \
	run_steps $(CHECK_FUNCTION_STEPS) > $(CHECK_LOG)/function.result; \
	wait; \
	cat $(CHECK_LOG)/function.result $(CHECK_LOG)/flow.result; \
	passed=$$(cat $(CHECK_LOG)/function.result $(CHECK_LOG)/flow.result | grep -c '^PASS '); \
	failed=$$(cat $(CHECK_LOG)/function.result $(CHECK_LOG)/flow.result | grep -c '^FAIL '); \
	expected=$$(echo $(CHECK_FUNCTION_STEPS) $(CHECK_FLOW_STEPS) | wc -w); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$expected ]

.PHONY: unit-xbar unit-csr unit-dep unit-pool unit-tests bench icarus signoff-function floorplan-targets floorplan-targets-fail signoff-early check

# the whole sign-off: every stage from a clean build, the command, then the project's own checks
SIGNOFF_STEPS = signoff-run sim-icarus flow-check-final floorplan-targets-fail scan-sim scan-sim-fails \
                views views-check views-check-fails rc-fit rc-compare rc-compare-fails stage-margins \
                hold-margins hold-margins-fails

signoff-run:
	signoff run $(CHECK_SIGNOFF) -j $(NUM_CORES) --record

signoff: final
	@mkdir -p $(BUILD)/signoff-steps
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff-steps/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step (log: $(BUILD)/signoff-steps/$$step.log)"; tail -15 $(BUILD)/signoff-steps/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff signoff-run
