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

# Copy the release 1.1 sources and apply the power patch. A patch that no
# longer applies stops the build.
$(POWER_DIR)/design.json: $(ECO_DIR)/design.json $(POWER_PATCH)
	rm -rf $(POWER_SOURCES)
	mkdir -p $(POWER_SOURCES)
	cp -r $(ECO_SOURCES)/. $(POWER_SOURCES)/
	patch -p1 -d $(POWER_SOURCES) --batch --forward --dry-run < $(POWER_PATCH) > /dev/null \
	  || { echo "FAIL $(POWER_PATCH) does not apply to the release 1.1 sources"; exit 1; }
	patch -p1 -d $(POWER_SOURCES) --batch --forward < $(POWER_PATCH)
	$(call write_design_json,$(POWER_SOURCES),$@)

power-synth: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(POWER_DIR) RTL_FILES="$(POWER_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC)

# The locked testbench on the patched RTL
.PHONY: power-bench

power-bench: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory -C $(POWER_SOURCES) -f tb/bench.mk bench BENCH_DIR=$(abspath $(POWER_DIR))/tb

# Own RTL checks on the patched RTL: the payload fault bench, known control
# outputs after reset, and the upset bench
POWER_RTL_NAMES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(POWER_SOURCES)/design.json 2>/dev/null)

.PHONY: power-payload-faults power-reset-known power-upset

power-payload-faults: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory eco-payload-faults PAYLOAD_FAULTS_RTL="$(POWER_RTL_FILES)" \
	  PAYLOAD_FAULTS_LOG=$(OWN_DIR)/payload_faults_power.log

power-reset-known power-upset: power-%: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory $* OWN_RTL_ROOT=$(POWER_SOURCES) RTL_FILES="$(POWER_RTL_NAMES)" \
	  RESET_KNOWN_LOG=$(OWN_DIR)/reset_known_power.log UPSET_LOG=$(OWN_DIR)/upset_power.log

# The payload fault bench starts in the four-state simulator with unknown
# macro contents. Release 1.3 writes a row only into the replica of its
# micro-op's bound port, so the other replica's row stays unknown until a
# micro-op bound to that port is written there, and a case that makes a
# copy read such a row drives the compare with unknowns. The same bench is
# also run with every register and macro row starting at 0, as in silicon
# some known value stands there.
.PHONY: power-payload-faults-zero

power-payload-faults-zero: $(POWER_DIR)/design.json
	$(MAKE) --no-print-directory eco-payload-faults PAYLOAD_FAULTS_RTL="$(POWER_RTL_FILES)" \
	  PAYLOAD_FAULTS_LOG=$(OWN_DIR)/payload_faults_power_zero.log \
	  SIMULATE_EXTRA_OPTIONS='$(SIMULATE_ZERO_START)' \
	  OWN_DIR=$(OWN_DIR)/zero_start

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
	  power-own-checks-base power-own-checks-narrow power-payload-faults power-payload-faults-zero \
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
