# Release 1.3: power recovery of the 900 MHz grade
#
# The grade's function (the release 1.1 sources, as eco-sources writes them)
# with eco/power.patch applied on top, in a copy of its own: each payload
# macro's read and write clocks come from gates that its read and write
# enables open, and a dispatch writes only the replica of its bound port.
# The patched RTL is synthesized at 1111 ps and laid out from the grade's
# floorplan scripts in two flow variants, base_900_power and
# narrow_900_power.

POWER_DIR       := $(BUILD)/power
POWER_SOURCES   := $(POWER_DIR)/src
POWER_PATCH     := eco/power.patch
POWER_SYNTH_DIR := $(POWER_DIR)/synth
POWER_NETLIST   := $(POWER_SYNTH_DIR)/$(TOP).v
POWER_RTL_FILES  = $(addprefix $(POWER_SOURCES)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_SOURCES)/design.json 2>/dev/null))

.PHONY: power-sources power-synth

power-sources: $(POWER_DIR)/design.json

# Copy the release 1.1 sources, apply the power patch, then the payload
# fault bench's patch for the gated macros. A patch that no longer applies
# stops the build.
POWER_BENCH_PATCH := eco/power_bench.patch

$(POWER_DIR)/design.json: $(ECO_DIR)/design.json $(POWER_PATCH) $(POWER_BENCH_PATCH)
	rm -rf $(POWER_SOURCES)
	mkdir -p $(POWER_SOURCES)
	cp -r $(ECO_SOURCES)/. $(POWER_SOURCES)/
	patch -p1 -d $(POWER_SOURCES) --batch --forward --dry-run < $(POWER_PATCH) > /dev/null \
	  || { echo "FAIL $(POWER_PATCH) does not apply to the release 1.1 sources"; exit 1; }
	patch -p1 -d $(POWER_SOURCES) --batch --forward < $(POWER_PATCH)
	patch -p1 -d $(POWER_SOURCES) --batch --forward --dry-run < $(POWER_BENCH_PATCH) > /dev/null \
	  || { echo "FAIL $(POWER_BENCH_PATCH) does not apply to the release 1.3 sources"; exit 1; }
	patch -p1 -d $(POWER_SOURCES) --batch --forward < $(POWER_BENCH_PATCH)
	$(call write_grade_design_json,$(POWER_SOURCES),$@)

power-synth: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(POWER_DIR) RTL_FILES="$(POWER_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC)

# The locked testbench on the patched RTL
.PHONY: power-bench

power-bench: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory -C $(POWER_SOURCES) -f tb/bench.mk bench BENCH_DIR=$(abspath $(POWER_DIR))/tb

# The bench's random run over many seeds, four at a time, at the grade's
# clock, with a table of verdicts and each failing seed's first failure.
# Arguments: sources, bench folder, output folder.
.PHONY: power-random-seeds

POWER_SEEDS ?= $(shell seq 1 200)

random_seeds = $(MAKE) --no-print-directory -C $(1) -f tb/bench.mk bench-build BENCH_DIR=$(2); \
  rm -rf $(3); \
  mkdir -p $(3); \
  echo "random: $(words $(POWER_SEEDS)) seeds, four at a time, $(GRADE_PERIOD_NS) ns"; \
  printf '%s\n' $(POWER_SEEDS) | xargs -P 4 -I{} sh -c \
    'timeout 120 $(2)/verilator/Vkapuas_isq_tb +test=random +seed={} +period_ns=$(GRADE_PERIOD_NS) \
     > $(3)/seed_{}.log 2>&1 || true'; \
  failed=0; \
  for seed in $(POWER_SEEDS); do \
    log=$(3)/seed_$$seed.log; \
    last=$$(grep -v '^- ' $$log | tail -n 1); \
    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
      echo "$$seed PASS"; \
    else \
      echo "$$seed FAIL $$(grep -m 1 'BENCH FAIL' $$log || echo "last line: $$last")"; failed=$$((failed + 1)); \
    fi; \
  done > $(3)/verdicts.txt; \
  grep ' FAIL' $(3)/verdicts.txt || true; \
  echo "random: $$(grep -c ' PASS' $(3)/verdicts.txt) passed, $$failed failed (see $(3)/verdicts.txt)"; \
  [ $$failed = 0 ]

power-random-seeds: $(POWER_DIR)/design.json
	@$(call random_seeds,$(POWER_SOURCES),$(abspath $(POWER_DIR))/tb,$(POWER_DIR)/random_seeds)

# Own RTL checks on the patched RTL: the payload fault bench, known control
# outputs after reset, and the upset bench
POWER_RTL_NAMES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(POWER_SOURCES)/design.json 2>/dev/null)

.PHONY: power-payload-faults power-payload-faults-test power-reset-known power-upset

# The payload fault bench of release 1.3, with the forces on the macro
# clock gates in a file of its own
POWER_PAYLOAD_FAULTS_BENCH = $(addprefix $(1)/tests/unit/,payload_gate_forces.sv payload_fault_tb.sv)

power-payload-faults: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory eco-payload-faults PAYLOAD_FAULTS_RTL="$(POWER_RTL_FILES)" \
	  PAYLOAD_FAULTS_LOG=$(OWN_DIR)/payload_faults_power.log \
	  PAYLOAD_FAULTS_BENCH="$(call POWER_PAYLOAD_FAULTS_BENCH,$(POWER_SOURCES))"

# Show that the bench fails where the payload compare's difference is tied
# to 0, and on the release 1.0 RTL, with a FAIL of every gate case in both.
# That RTL has no gates, so the bench takes a module of empty gate forces
# there.
POWER_COMPARE_TIED := $(POWER_DIR)/compare_tied
POWER_COMPARE_TIED_LOG = $(OWN_CASES)/payload_faults_power_compare_tied.log
POWER_RELEASE_1_0_LOG = $(OWN_CASES)/payload_faults_power_release_1_0.log

# Check that a log shows a FAIL for each of the 16 gate cases. Arguments:
# log, case name.
power_gate_cases_fail = status=0; \
  for duration in once stuck; do \
    for kind in "wrong write replica" "closed read gate"; do \
      for copy in primary checker; do \
        for port in 0 1; do \
          name="$$duration $$kind, copy $$copy port $$port"; \
          grep -qE "^payload_fault: FAIL $$name row [0-9]+$$" $(1) \
            || { echo "FAIL power-payload-faults-test: $$name shows no FAIL on $(2) (see $(1))"; status=1; }; \
        done; \
      done; \
    done; \
  done; \
  [ $$status = 0 ] && echo "PASS every gate case fails on $(2)"

power-payload-faults-test: $(POWER_DIR)/design.json
	@rm -rf $(POWER_COMPARE_TIED)
	@mkdir -p $(POWER_COMPARE_TIED) $(OWN_CASES)
	cp -r $(POWER_SOURCES)/. $(POWER_COMPARE_TIED)/
	patch -p1 -d $(POWER_COMPARE_TIED) --batch --forward < tests/cases/payload_compare_tied.patch
	@$(call own_expect_failure,eco-payload-faults,a tied payload compare,\
	  PAYLOAD_FAULTS_RTL="$(addprefix $(POWER_COMPARE_TIED)/,$(POWER_RTL_NAMES))" \
	  PAYLOAD_FAULTS_BENCH="$(call POWER_PAYLOAD_FAULTS_BENCH,$(POWER_COMPARE_TIED))" \
	  PAYLOAD_FAULTS_LOG=$(POWER_COMPARE_TIED_LOG),$(OWN_CASES)/payload_faults_power_compare_tied_test.log,FAIL cycle)
	@$(call power_gate_cases_fail,$(POWER_COMPARE_TIED_LOG),a tied payload compare)
	@$(call own_expect_failure,eco-payload-faults,the release-1.0 RTL,PAYLOAD_FAULTS_RTL="$(RTL_FILES)" \
	  PAYLOAD_FAULTS_BENCH="tests/cases/payload_gate_forces_ungated.sv $(POWER_SOURCES)/tests/unit/payload_fault_tb.sv" \
	  PAYLOAD_FAULTS_LOG=$(POWER_RELEASE_1_0_LOG),$(OWN_CASES)/payload_faults_power_test.log,FAIL cycle)
	@$(call power_gate_cases_fail,$(POWER_RELEASE_1_0_LOG),the release-1.0 RTL)

power-reset-known power-upset: power-%: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory $* OWN_RTL_ROOT=$(POWER_SOURCES) RTL_FILES="$(POWER_RTL_NAMES)" \
	  RESET_KNOWN_LOG=$(OWN_DIR)/reset_known_power.log UPSET_LOG=$(OWN_DIR)/upset_power.log

# Layouts of release 1.3: the routed database, GDS, views and placement
# picture of each outline
.PHONY: power-base power-narrow power-compare-pins power-signoff

power-base power-narrow: power-%:
	$(MAKE) final FLOW_VARIANT=$*_900_power
	$(MAKE) views FLOW_VARIANT=$*_900_power
	$(MAKE) grade-picture FLOW_VARIANT=$*_900_power

# Own checks of each layout, as for the grade, with the routed netlist held
# to the patched RTL
power-own-checks-base power-own-checks-narrow: power-own-checks-%:
	$(MAKE) grade-own-checks FLOW_VARIANT=$*_900_power OWN_CHECKS_RTL_FILES="$(POWER_RTL_FILES)" \
	  OWN_CHECKS_SYNTH_DIR=$(POWER_SYNTH_DIR)

# Pins of the two layouts against each other, and of each against release
# 1.2's layout of its outline
power-compare-pins:
	status=0; \
	$(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/base_900_power/final.def \
	  PINS_NARROW_DEF=$(FLOW_WORK)/narrow_900_power/final.def PINS_DIR=$(BUILD)/pins_900_power || status=1; \
	for outline in base narrow; do \
	  $(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/$${outline}_900/final.def \
	    PINS_NARROW_DEF=$(FLOW_WORK)/$${outline}_900_power/final.def PINS_DIR=$(BUILD)/pins_900_power_$$outline \
	    || status=1; \
	done; \
	exit $$status

# The clock-skew check's failing case for the macro insertion target, on
# the base layout's tree
.PHONY: power-clock-skew-macro-test

power-clock-skew-macro-test:
	$(MAKE) clock-skew-macro-test FLOW_VARIANT=base_900_power

# Release 1.2's layout of an outline, to its final DEF, for the pin
# comparison
.PHONY: release-1.2-base release-1.2-narrow

release-1.2-base release-1.2-narrow: release-1.2-%:
	$(MAKE) $(FLOW_WORK)/$*_900/final.def FLOW_VARIANT=$*_900

# Whole build and sign-off of release 1.3 in both outlines
POWER_CONFIGS := signoff/$(TOP)_900_power.toml signoff/$(TOP)_narrow_900_power.toml

power-signoff:
	$(MAKE) synth
	$(MAKE) eco-sources
	$(MAKE) grade-synth
	$(MAKE) power-synth
	$(MAKE) -j 2 power-base power-narrow
	$(MAKE) -j 2 release-1.2-base release-1.2-narrow
	$(SIGNOFF_KEEP_GOING) $(addprefix signoff-run/,$(POWER_CONFIGS)) \
	  power-own-checks-base power-own-checks-narrow power-payload-faults power-payload-faults-test \
	  power-reset-known power-upset power-port-upset power-port-upset-test power-clock-skew-macro-test \
	  power-compare-pins

# Proof of the survivor of the sign-off's mutant draw on release 1.3's RTL,
# with the mutant patch of the same survivor on release 1.1's, and the
# proof's failing case
POWER_MUTANTS ?= lane_payload_86_hold_stuck_1
POWER_MUTANT_SETTINGS = MUTANT_SOURCES=$(POWER_SOURCES) MUTANT_RTL_FILES="$(POWER_RTL_FILES)" \
  MUTANT_DESIGN=$(POWER_DIR)/design.json MUTANT_DIR=$(BUILD)/mutant_proofs_power MUTANTS="$(POWER_MUTANTS)" \
  MUTANTS_QUALIFIED=

.PHONY: power-mutant-proofs power-mutant-proofs-test

power-mutant-proofs power-mutant-proofs-test: power-%: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory $* $(POWER_MUTANT_SETTINGS)
