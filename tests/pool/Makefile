ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/pool
RTL_DIR ?= $(ROOT)/rtl
DEPTH ?= 12
SEED ?= 1
CYCLES ?= 200000
THREADS ?= 2

RTL := $(RTL_DIR)/wss_pkg.sv $(RTL_DIR)/wss_clock_gate.sv $(RTL_DIR)/wss_sram_256x64.sv \
       $(RTL_DIR)/wss_pool_cache.sv $(RTL_DIR)/wss_pool_queue.sv $(RTL_DIR)/wss_pool.sv
MODELS := $(ROOT)/macros/fakeram_256x64.v $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH := $(ROOT)/tests/pool/tb_pool.sv
SIM := $(BUILD)/depth$(DEPTH)/Vtb_pool

.PHONY: sim icarus lint synth all clean

# the bench exits with status 0 on a failure too, so its log decides
sim: $(SIM)
	cd $(BUILD) && $(SIM) +verilator+seed+$(SEED) | tee depth$(DEPTH)/sim.log
	grep -q '^PASS tb_pool' $(BUILD)/depth$(DEPTH)/sim.log

all:
	$(MAKE) sim DEPTH=8
	$(MAKE) sim DEPTH=12
	$(MAKE) sim DEPTH=16

$(SIM): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/depth$(DEPTH)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(THREADS) \
	  -GDEPTH=$(DEPTH) -GRANDOM_CYCLES=$(CYCLES) --top-module tb_pool \
	  --Mdir $(BUILD)/depth$(DEPTH) -o Vtb_pool $(RTL) $(MODELS) $(BENCH)

# four-state run: no unknown control output, and the read data of a cycle
# without a read never reaches the dispatch port
icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -P tb_pool.DEPTH=$(DEPTH) -P tb_pool.RANDOM_CYCLES=40000 \
	  -o $(BUILD)/tb_pool_depth$(DEPTH).vvp $(RTL) $(MODELS) $(BENCH)
	cd $(BUILD) && vvp -n tb_pool_depth$(DEPTH).vvp | tee tb_pool_depth$(DEPTH).log
	grep -q '^PASS tb_pool' $(BUILD)/tb_pool_depth$(DEPTH).log

lint:
	verilator --lint-only -Wall --top-module wss_pool $(RTL) $(MODELS)

synth:
	mkdir -p $(BUILD)
	cd $(BUILD) && yosys -l synth.log -s $(ROOT)/tests/pool/synth.ys

clean:
	rm -rf $(BUILD)
