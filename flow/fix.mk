# Release 1.4: register-interface fixes of release 1.3
#
# Release 1.3's sources (as power-sources writes them) with eco/fix.patch
# applied to the RTL and eco/fix_bench.patch to the reference model, the
# testbench and the divergence counter's unit test, in a copy of their own.
# The fixed RTL is synthesized at 1111 ps and laid out anew from release
# 1.3's flow settings in two flow variants, base_900_fix and narrow_900_fix.

FIX_DIR         := $(BUILD)/fix
FIX_SOURCES     := $(FIX_DIR)/src
FIX_PATCH       := eco/fix.patch
FIX_BENCH_PATCH := eco/fix_bench.patch
FIX_SYNTH_DIR   := $(FIX_DIR)/synth
FIX_RTL_NAMES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FIX_SOURCES)/design.json 2>/dev/null)
FIX_RTL_FILES    = $(addprefix $(FIX_SOURCES)/,$(FIX_RTL_NAMES))

.PHONY: fix-sources fix-synth

fix-sources: $(FIX_DIR)/design.json

# Copy release 1.3's sources and apply both patches. A patch that no
# longer applies stops the build.
$(FIX_DIR)/design.json: $(POWER_DIR)/design.json $(FIX_PATCH) $(FIX_BENCH_PATCH)
	rm -rf $(FIX_SOURCES)
	mkdir -p $(FIX_SOURCES)
	cp -r $(POWER_SOURCES)/. $(FIX_SOURCES)/
	for patch in $(FIX_PATCH) $(FIX_BENCH_PATCH); do \
	  patch -p1 -d $(FIX_SOURCES) --batch --forward --dry-run < $$patch > /dev/null \
	    || { echo "FAIL $$patch does not apply to the release 1.3 sources"; exit 1; }; \
	  patch -p1 -d $(FIX_SOURCES) --batch --forward < $$patch; \
	done
	$(call write_grade_design_json,$(FIX_SOURCES),$@)

fix-synth: $(FIX_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(FIX_DIR) RTL_FILES="$(FIX_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC)

# The locked bench's runs and the register cases on the fixed RTL, at the
# grade's clock
.PHONY: fix-bench fix-unit-tests

fix-bench: $(FIX_DIR)/design.json
	$(MAKE) --no-print-directory -C $(FIX_SOURCES) -f tb/bench.mk bench BENCH_DIR=$(abspath $(FIX_DIR))/tb \
	  BENCH_RUNS="$(BENCH_RUNS_LIST) registers" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

fix-unit-tests: $(FIX_DIR)/design.json
	BUILD_DIR=$(abspath $(FIX_DIR))/unit bash $(FIX_SOURCES)/tests/unit/run_shared.sh

BENCH_RUNS_LIST := workload chains inject_consumer full_flush stored mask resets flush_offsets fault south_kill random age

# Show that the register cases and the unit test fail on release 1.3's RTL:
# the bench patch alone on release 1.3's sources, with a FAIL of the
# address-13 case and of the saturated-count case
FIX_RELEASE_1_3 := $(FIX_DIR)/release_1_3
FIX_CASES = $(OWN_CASES)/fix
FIX_FAILING_CASES := 'FAIL.cycle.[0-9]+:.WRITE.address.13.data.0:.micro-op.on.port.0.issued.2.times' \
  'FAIL.cycle.[0-9]+:.kill.after.the.clear.at.255:.FAULT.reads.00000000' \
  'FAIL.cycle.[0-9]+:.held.clear.at.255:.FAULT.reads.00000000'

.PHONY: fix-registers-test

fix-registers-test: $(FIX_DIR)/design.json
	@rm -rf $(FIX_RELEASE_1_3) $(FIX_CASES)
	@mkdir -p $(FIX_RELEASE_1_3) $(FIX_CASES)
	cp -r $(POWER_SOURCES)/. $(FIX_RELEASE_1_3)/
	patch -p1 -d $(FIX_RELEASE_1_3) --batch --forward < $(FIX_BENCH_PATCH)
	@echo "fix-registers-test: the register cases on release 1.3's RTL"
	@if $(MAKE) --no-print-directory -C $(FIX_RELEASE_1_3) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(FIX_CASES))/tb BENCH_RUNS=registers BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
	    > $(FIX_CASES)/registers.log 2>&1; then \
	  echo "FAIL fix-registers-test: the register cases passed on release 1.3's RTL (see $(FIX_CASES)/registers.log)"; \
	  exit 1; \
	fi
	@status=0; \
	for pattern in $(FIX_FAILING_CASES); do \
	  grep -m 1 -E "$$pattern" $(FIX_CASES)/tb/registers.log \
	    || { echo "FAIL fix-registers-test: no FAIL matching '$$pattern' on release 1.3's RTL"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "PASS fix-registers-test: both fault cases fail on release 1.3's RTL"
	@echo "fix-registers-test: the divergence counter's unit test on release 1.3's RTL"
	@if BUILD_DIR=$(abspath $(FIX_CASES))/unit bash $(FIX_RELEASE_1_3)/tests/unit/run_shared.sh \
	    > $(FIX_CASES)/unit.log 2>&1; then \
	  echo "FAIL fix-registers-test: the unit tests passed on release 1.3's RTL (see $(FIX_CASES)/unit.log)"; \
	  exit 1; \
	fi
	@grep -E 'divergence_counter_tb: FAIL.*saturated' $(FIX_CASES)/unit.log \
	  || { echo "FAIL fix-registers-test: the unit test failed without the saturated case (see $(FIX_CASES)/unit.log)"; \
	       exit 1; }
	@echo "PASS fix-registers-test: the saturated case of the unit test fails on release 1.3's RTL"

# The bench's random run over many seeds at the grade's clock
.PHONY: fix-random-seeds

fix-random-seeds: $(FIX_DIR)/design.json
	$(call random_seeds,$(FIX_SOURCES),$(abspath $(FIX_DIR))/tb,$(FIX_DIR)/random_seeds)

# Own RTL checks of release 1.3 on the fixed RTL
.PHONY: fix-payload-faults fix-reset-known fix-upset fix-port-upset

fix-payload-faults: $(FIX_DIR)/design.json
	$(MAKE) --no-print-directory eco-payload-faults PAYLOAD_FAULTS_RTL="$(FIX_RTL_FILES)" \
	  PAYLOAD_FAULTS_LOG=$(OWN_DIR)/payload_faults_fix.log \
	  PAYLOAD_FAULTS_BENCH="$(call POWER_PAYLOAD_FAULTS_BENCH,$(FIX_SOURCES))"

fix-reset-known fix-upset: fix-%: $(FIX_DIR)/design.json
	$(MAKE) --no-print-directory $* OWN_RTL_ROOT=$(FIX_SOURCES) RTL_FILES="$(FIX_RTL_NAMES)" \
	  RESET_KNOWN_LOG=$(OWN_DIR)/reset_known_fix.log UPSET_LOG=$(OWN_DIR)/upset_fix.log

fix-port-upset: $(FIX_DIR)/design.json
	$(MAKE) --no-print-directory power-port-upset PORT_UPSET_RTL="$(FIX_RTL_FILES)" \
	  PORT_UPSET_LOG=$(OWN_DIR)/port_upset_fix.log

# Layouts of release 1.4: the routed database, GDS, views and placement
# picture of each outline
.PHONY: fix-base fix-narrow fix-compare-pins fix-signoff

fix-base fix-narrow: fix-%:
	$(MAKE) final FLOW_VARIANT=$*_900_fix
	$(MAKE) views FLOW_VARIANT=$*_900_fix
	$(MAKE) grade-picture FLOW_VARIANT=$*_900_fix

# Own checks of each layout, with the routed netlist held to the fixed RTL
fix-own-checks-base fix-own-checks-narrow: fix-own-checks-%:
	$(MAKE) grade-own-checks FLOW_VARIANT=$*_900_fix OWN_CHECKS_RTL_FILES="$(FIX_RTL_FILES)" \
	  OWN_CHECKS_SYNTH_DIR=$(FIX_SYNTH_DIR)

# Pins of the two layouts against each other, and of each against release
# 1.3's layout of its outline
fix-compare-pins:
	status=0; \
	$(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/base_900_fix/final.def \
	  PINS_NARROW_DEF=$(FLOW_WORK)/narrow_900_fix/final.def PINS_DIR=$(BUILD)/pins_900_fix || status=1; \
	for outline in base narrow; do \
	  $(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/$${outline}_900_power/final.def \
	    PINS_NARROW_DEF=$(FLOW_WORK)/$${outline}_900_fix/final.def PINS_DIR=$(BUILD)/pins_900_fix_$$outline \
	    || status=1; \
	done; \
	exit $$status

.PHONY: fix-clock-skew-macro-test

fix-clock-skew-macro-test:
	$(MAKE) clock-skew-macro-test FLOW_VARIANT=base_900_fix

# Release 1.3's layout of an outline, to its final DEF, for the pin
# comparison
.PHONY: release-1.3-base release-1.3-narrow

release-1.3-base release-1.3-narrow: release-1.3-%:
	$(MAKE) $(FLOW_WORK)/$*_900_power/final.def FLOW_VARIANT=$*_900_power

# Whole build and sign-off of release 1.4 in both outlines
FIX_CONFIGS := signoff/$(TOP)_900_fix.toml signoff/$(TOP)_narrow_900_fix.toml

fix-signoff:
	$(MAKE) synth
	$(MAKE) eco-sources
	$(MAKE) power-synth
	$(MAKE) fix-synth
	$(MAKE) -j 2 fix-base fix-narrow
	$(MAKE) -j 2 release-1.3-base release-1.3-narrow
	$(SIGNOFF_KEEP_GOING) $(addprefix signoff-run/,$(FIX_CONFIGS)) \
	  fix-own-checks-base fix-own-checks-narrow fix-registers-test fix-unit-tests fix-random-seeds \
	  fix-payload-faults power-payload-faults-test fix-reset-known fix-upset fix-port-upset power-port-upset-test \
	  fix-clock-skew-macro-test fix-compare-pins

# Proof of the sign-off draw's survivor on release 1.4's RTL, with the
# mutant patch of the same survivor
FIX_MUTANT_SETTINGS = MUTANT_SOURCES=$(FIX_SOURCES) MUTANT_RTL_FILES="$(FIX_RTL_FILES)" \
  MUTANT_DESIGN=$(FIX_DIR)/design.json MUTANT_DIR=$(BUILD)/mutant_proofs_fix MUTANTS="$(POWER_MUTANTS)" \
  MUTANTS_QUALIFIED=

.PHONY: fix-mutant-proofs

fix-mutant-proofs: $(FIX_DIR)/design.json
	$(MAKE) --no-print-directory mutant-proofs $(FIX_MUTANT_SETTINGS)
