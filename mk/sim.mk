SIM_WORK ?= $(BUILD)/tb
SIM_THREADS ?= 3
SIM_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); $(1)'
SIM_RTL = $(shell $(call SIM_JSON,print(" ".join(d["files"]))))
SIM_BENCH = $(shell $(call SIM_JSON,print(" ".join(d["bench"]["files"]))))
SIM_PERIOD = $(shell $(call SIM_JSON,print(d["clocks"][0]["period_ns"])))
SIM_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v
SIM_BINARY = $(SIM_WORK)/obj/abacus_wss_tb

$(SIM_BINARY): $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) design.json
	@mkdir -p $(SIM_WORK)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
		--top-module abacus_wss_tb -Mdir $(SIM_WORK)/obj -o abacus_wss_tb \
		$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_WORK)/build.log 2>&1 || \
		{ tail -30 $(SIM_WORK)/build.log; exit 1; }

# one line per run; a run passes when its last own line is BENCH PASS
test: $(SIM_BINARY)
	@mkdir -p $(SIM_WORK)/logs
	@$(call SIM_JSON,print("\n".join(d["bench"]["plusargs"]))) > $(SIM_WORK)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(SIM_WORK)/logs/$$name.log; \
		start=$$(date +%s%N); \
		$(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
		tenths=$$((($$(date +%s%N) - start) / 100000000)); \
		last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); \
			printf 'PASS %-40s %4d.%d s  %s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)) "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL %-40s %4d.%d s  %s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)) "$$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $$log || echo "$$last")"; \
		fi; \
	done < $(SIM_WORK)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# four-state run: no control output unknown once reset has acted
sim-icarus: $(SIM_MODELS) $(SIM_RTL) tb/abacus_wss_xcheck_tb.sv
	@mkdir -p $(SIM_WORK)/icarus
	iverilog -g2012 -o $(SIM_WORK)/icarus/xcheck -s abacus_wss_xcheck_tb \
		tb/abacus_wss_xcheck_tb.sv $(SIM_MODELS) $(SIM_RTL)
	vvp -n $(SIM_WORK)/icarus/xcheck +period_ns=$(SIM_PERIOD) > $(SIM_WORK)/icarus/xcheck.log 2>&1
	@grep -v '^tb/.*\$$finish called' $(SIM_WORK)/icarus/xcheck.log | tail -2
	@! grep -q '^ERROR' $(SIM_WORK)/icarus/xcheck.log || \
		{ echo "sim-icarus: assertions of the design failed:"; grep -A1 '^ERROR' $(SIM_WORK)/icarus/xcheck.log | head -12; exit 1; }
	@grep -v '\$$finish called' $(SIM_WORK)/icarus/xcheck.log | tail -1 | grep -qx 'XCHECK PASS'

.PHONY: test sim-icarus
