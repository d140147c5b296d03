# Testbench build and runs

BUILD ?= build
BENCH_DIR ?= $(BUILD)/tb
BENCH_TOP := kapuas_isq_tb
BENCH_RUNS ?= workload chains inject_consumer full_flush stored mask resets flush_offsets fault south_kill random age
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1.176
BENCH_THREADS ?= 3

VERILATOR ?= verilator
FOUR_STATE_SIM = $(SIMULATE) $(SIMULATE_BENCH_OPTIONS)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BENCH_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(($(1)) or []))')
BENCH_RTL := $(call bench_json,d["files"])
BENCH_FILES := $(call bench_json,d["bench"]["files"])
BENCH_INCLUDES := tb $(call bench_json,d["inc"]) $(call bench_json,d["bench"]["inc"])
BENCH_SOURCES := $(BENCH_CELL_MODELS) $(BENCH_RTL) $(BENCH_FILES)
BENCH_DEPENDS := $(BENCH_RTL) $(BENCH_FILES) $(wildcard tb/*.svh)
BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# Print PASS or FAIL for one run from its log: the last line that the simulator did not add
bench_verdict = last=$$(grep -v '^- ' $(1) | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then echo "PASS $(2)"; \
  else echo "FAIL $(2) (see $(1))"; status=1; fi

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_SOURCES) \
	    -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BIN)
	@status=0; start=$$(date +%s); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  timeout 120 $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  $(call bench_verdict,$$log,$$run); \
	  grep '^FIGURE issues_per_kcycle' $$log || true; \
	done; \
	echo "bench runs took $$(( $$(date +%s) - start )) s"; \
	exit $$status

bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.four_state.log; \
	  timeout 900 $(FOUR_STATE_SIM) $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_SOURCES) \
	      +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	exit $$status
