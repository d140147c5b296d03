# Own checks

OWN_DIR := $(or $(BUILD),build)/own_checks
OWN_CASES := $(OWN_DIR)/cases
OWN_TIMEOUT ?= 120

# Pin each simulation to at most three CPUs, which also bounds its threads
OWN_CPUS ?= $(shell n=$$(nproc); echo 0-$$(( n < 3 ? n - 1 : 2 )))

OWN_PLATFORM_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
OWN_MACRO_MODEL := sim/fakeregfile_32x46.sv

# RTL root, which the failure cases point at a patched copy
OWN_RTL_ROOT ?= .

# Run one four-state simulation, print its log as it runs, and judge it by
# exit status and verdict line. The bench's options take the top, seed and
# cache folder from BENCH_TOP, BENCH_SEED and BENCH_DIR, which each check
# sets for itself. Arguments: check name, log, verdict pattern, sources and
# plusargs.
own_simulate = set -o pipefail; start=$$(date +%s); \
  if timeout $(OWN_TIMEOUT) taskset -c $(OWN_CPUS) $(SIMULATE) $(SIMULATE_BENCH_OPTIONS) $(4) 2>&1 | tee $(2) \
      && grep -q '$(3)' $(2); then \
    echo "PASS $(1) ($$(( $$(date +%s) - start )) s)"; \
  else \
    echo "FAIL $(1) ($$(( $$(date +%s) - start )) s, see $(2))"; exit 1; \
  fi

# Check that a failure case fails with the expected message.
# Arguments: check name, case name, make arguments, log, expected pattern.
own_expect_failure = set -o pipefail; \
  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(3) > $(4) 2>&1; then \
    echo "FAIL $(1) passed on $(2) (see $(4))"; exit 1; \
  fi; \
  grep -E '$(5)' $(4) \
    || { echo "FAIL $(1) failed on $(2) without the expected message (see $(4))"; exit 1; }; \
  echo "PASS $(1) fails on $(2), as it must"

.PHONY: scan-shift scan-shift-test reset-known reset-known-test upset upset-test

# Scan shift through every chain of a netlist

SCAN_NETLIST ?= $(or $(FLOW_PLACED_NETLIST),build/flow/base/placed.v)
SCAN_CHAINS_REPORT ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/kapuas_isq/base)/scan_chains.txt
SCAN_CHAINS := 16
SCAN_LOG ?= $(OWN_DIR)/scan_shift.log

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT ones renamed.
SCAN_RVT_MODELS = $(wildcard $(OWN_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(wildcard $(OWN_PLATFORM_DIR)/verilog/stdcell/empty.v)
SCAN_MODELS_STAMP := $(OWN_DIR)/cells/models.stamp

$(SCAN_MODELS_STAMP):
	@test -n "$(filter %_RVT_TT_220101.v,$(SCAN_RVT_MODELS))" \
	  || { echo "FAIL scan-shift: no cell models under $(OWN_PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for flavor in L SL; do \
	  mkdir -p $(@D)/$$flavor; \
	  for model in $(SCAN_RVT_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(@D)/$$flavor/$$(basename $$model); \
	  done; \
	done
	@touch $@

scan-shift: BENCH_TOP = scan_shift_tb
scan-shift: BENCH_DIR = $(OWN_DIR)/scan
scan-shift: BENCH_SEED = 1
scan-shift: $(SCAN_MODELS_STAMP)
	@echo "scan-shift: $(SCAN_NETLIST), stitch report $(or $(SCAN_CHAINS_REPORT),not used)"
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(OWN_DIR)/scan $(dir $(SCAN_LOG))
	@lengths=""; \
	if [ -n "$(SCAN_CHAINS_REPORT)" ]; then \
	  test -f $(SCAN_CHAINS_REPORT) || { echo "FAIL scan-shift: no chain report $(SCAN_CHAINS_REPORT)"; exit 1; }; \
	  count=$$(grep -c '^chain ' $(SCAN_CHAINS_REPORT) || true); \
	  test "$$count" = $(SCAN_CHAINS) || { echo "FAIL scan-shift: $$count chains in the report, not $(SCAN_CHAINS)"; exit 1; }; \
	  lengths=$$(awk '/^chain / { printf "+length%d=%d ", $$2, $$6 }' $(SCAN_CHAINS_REPORT)); \
	fi; \
	$(call own_simulate,scan-shift,$(SCAN_LOG),^SCAN SHIFT PASS,\
	  $(SCAN_RVT_MODELS) $(OWN_DIR)/cells/*/*.v $(OWN_MACRO_MODEL) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv $$lengths)

# Show that the check fails on a netlist with one SI pin of chain 5 moved to scan_in[6]
SCAN_BROKEN_NETLIST := $(OWN_CASES)/scan_broken_chain.v

scan-shift-test:
	@mkdir -p $(OWN_CASES)
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift-test: no netlist $(SCAN_NETLIST)"; exit 1; }
	tclsh tests/cases/break_scan_chain.tcl -netlist $(SCAN_NETLIST) -chains $(SCAN_CHAINS_REPORT) \
	  -output $(SCAN_BROKEN_NETLIST) -chain 5 -source 6
	@$(call own_expect_failure,scan-shift,a broken chain,SCAN_NETLIST=$(SCAN_BROKEN_NETLIST) \
	  SCAN_LOG=$(OWN_CASES)/scan_broken_chain.log,$(OWN_CASES)/scan_shift_test.log,chain +5 .*FAIL output follows)

# Known control outputs after reset

RESET_KNOWN_LOG ?= $(OWN_DIR)/reset_known.log
OWN_CLOCK_GATE_MODEL = $(wildcard $(OWN_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
OWN_RTL = $(addprefix $(OWN_RTL_ROOT)/,$(RTL_FILES))

reset-known: BENCH_TOP = reset_known_tb
reset-known: BENCH_DIR = $(OWN_DIR)/reset_known
reset-known: BENCH_SEED = 1
reset-known:
	@echo "reset-known: four-state RTL from $(OWN_RTL_ROOT)"
	@test -n "$(RTL_FILES)" -a -n "$(OWN_CLOCK_GATE_MODEL)" \
	  || { echo "FAIL reset-known: no RTL list or no clock-gate model"; exit 1; }
	@mkdir -p $(OWN_DIR)/reset_known $(dir $(RESET_KNOWN_LOG))
	@$(call own_simulate,reset-known,$(RESET_KNOWN_LOG),^RESET KNOWN PASS,\
	  $(OWN_CLOCK_GATE_MODEL) $(OWN_MACRO_MODEL) $(OWN_RTL) tests/unit/reset_known_tb.sv)

# Show that the check fails when the core's fault flag has no reset
RESET_CASE_ROOT := $(OWN_CASES)/reset_no_flag_reset

reset-known-test:
	@rm -rf $(RESET_CASE_ROOT)
	@mkdir -p $(RESET_CASE_ROOT)
	cp -r rtl $(RESET_CASE_ROOT)/
	patch -p1 -d $(RESET_CASE_ROOT) < tests/cases/reset_known_no_flag_reset.patch
	@$(call own_expect_failure,reset-known,an unreset fault flag,OWN_RTL_ROOT=$(RESET_CASE_ROOT) \
	  RESET_KNOWN_LOG=$(OWN_CASES)/reset_no_flag_reset.log,$(OWN_CASES)/reset_known_test.log,FAIL .*fault_report_flag is x)

# Upset of a free entry's valid bit in the primary

UPSET_LOG ?= $(OWN_DIR)/upset.log

upset: BENCH_TOP = upset_tb
upset: BENCH_DIR = $(OWN_DIR)/upset
upset: BENCH_SEED = 1
upset:
	@echo "upset: four-state RTL from $(OWN_RTL_ROOT)"
	@test -n "$(RTL_FILES)" -a -n "$(OWN_CLOCK_GATE_MODEL)" \
	  || { echo "FAIL upset: no RTL list or no clock-gate model"; exit 1; }
	@mkdir -p $(OWN_DIR)/upset $(dir $(UPSET_LOG))
	@$(call own_simulate,upset,$(UPSET_LOG),^UPSET PASS,\
	  $(OWN_CLOCK_GATE_MODEL) $(OWN_MACRO_MODEL) $(OWN_RTL) tests/unit/upset_tb.sv)

# Show that the check fails when a rollback leaves the primary's entries
UPSET_CASE_ROOT := $(OWN_CASES)/upset_rollback_keeps_primary

upset-test:
	@rm -rf $(UPSET_CASE_ROOT)
	@mkdir -p $(UPSET_CASE_ROOT)
	cp -r rtl $(UPSET_CASE_ROOT)/
	patch -p1 -d $(UPSET_CASE_ROOT) < tests/cases/upset_rollback_keeps_primary.patch
	@$(call own_expect_failure,upset,a rollback that keeps the primary's entries,OWN_RTL_ROOT=$(UPSET_CASE_ROOT) \
	  UPSET_LOG=$(OWN_CASES)/upset_rollback_keeps_primary.log,$(OWN_CASES)/upset_test.log,FAIL .*(holds entries|rollbacks))
