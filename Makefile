# Kapuas-ISQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := kapuas_isq
COPIES := u_primary u_checker
COPY_MODULE := issue_queue
BUILD := build

# Design sources, as design.json lists them
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"] or []))')
ifneq ($(wildcard design.json),)
RTL_FILES := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)
endif

# PDK views: slow-corner Liberty of three threshold voltages, and the payload macro
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_FILES := $(foreach flavor,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_2*.lib*)))
MACRO_LIB_FILES := $(LIB_DIR)/fakeregfile_32x46.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# Flops without a scan twin, and the platform's own exclusions
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SDC_FILES := $(wildcard constraints/*.sdc)
SIGNOFF_SDC_DIR := /opt/signoff

include tools/tools.mk

.DEFAULT_GOAL := synth
.PHONY: synth equiv test clean-synth clean-equiv

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP).sdc $(SYNTH_DIR)/cells_by_unit.txt \
    $(SYNTH_DIR)/copies.txt $(SYNTH_DIR)/vt_share.txt

$(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP)_hierarchy.v &: design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) COPY_MODULE=$(COPY_MODULE) \
	LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(RTL_FILES)" \
	SDC_FILE=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Write the functional constraints as one file for the layout flow, which reads a copy
$(SYNTH_DIR)/$(TOP).sdc: $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	awk '/^set constraints / { next } /^source \$$constraints\// { file = $$2; sub(/^\$$constraints/, "constraints", file); \
	    while ((getline line < file) > 0) print line; close(file); next } { print }' \
	    $(SYNTH_SDC) > $@

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_NETLIST) scripts/cells_by_unit.tcl scripts/netlist.tcl
	tclsh scripts/cells_by_unit.tcl -netlist $< -top $(TOP) -output $@ \
	    $(addprefix -liberty ,$(LIB_FILES) $(MACRO_LIB_FILES)) $(addprefix -lef ,$(MACRO_LEFS)) \
	    $(addprefix -copy ,$(COPIES))

$(SYNTH_DIR)/copies.txt: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP)_hierarchy.v scripts/check_copies.tcl scripts/netlist.tcl
	tclsh scripts/check_copies.tcl -netlist $< -hierarchy $(SYNTH_DIR)/$(TOP)_hierarchy.v -top $(TOP) \
	    $(addprefix -liberty ,$(LIB_FILES) $(MACRO_LIB_FILES)) $(addprefix -copy ,$(COPIES)) | tee $@

$(SYNTH_DIR)/vt_share.txt: $(SYNTH_NETLIST) scripts/check_vt_share.tcl scripts/netlist.tcl
	tclsh scripts/check_vt_share.tcl -netlist $< -top $(TOP) | tee $@

# Equivalence of a netlist to the RTL. A netlist with scan flops is compared
# with the scan enable held at 0 and without its scan outputs.
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4

equiv: $(NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB)
	@echo "equivalence of $(NETLIST) to the RTL in $(EQUIV_DIR)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	real=$$(realpath $(EQUIV_DIR)); \
	if grep -q -E '^\s*SDF[HL]x' $(NETLIST); then \
	    echo "the netlist has scan flops"; \
	    $(REFERENCE) $(REFERENCE_SCAN) -o $$real/in/reference.v --findings $$real/in/findings.txt $(RTL_FILES); \
	    tclsh scripts/drop_output_ports.tcl -netlist $(NETLIST) -output $$real/in/netlist.v -top $(TOP) -port scan_out; \
	    scan='$(EQUIV_JOB_SCAN)'; \
	else \
	    $(REFERENCE) -o $$real/in/reference.v --findings $$real/in/findings.txt $(RTL_FILES); \
	    cp $(NETLIST) $$real/in/netlist.v; \
	    scan=''; \
	fi; \
	cp -r $(SYNTH_DIR)/stages $$real/in/stages; \
	liberty=$$(printf "'%s', " $(LIB_FILES) $(MACRO_LIB_FILES)); \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@SCAN@|$$scan|" $(EQUIV_JOB) > $$real/job.yaml; \
	cd $$real && $(PROVE) job.yaml

# Tests of the project's own checks
test:
	tclsh tests/checks.tcl

clean-synth:
	rm -rf $(SYNTH_DIR)

clean-equiv:
	rm -rf $(EQUIV_DIR)

-include flow/flow.mk
-include flow/compare_pins.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/power.mk
-include flow/fix.mk
-include flow/mutants.mk
-include flow/spares.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include tests/tests.mk
-include tests/port_upset.mk

# Integration checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole builds and sign-off, outside CI. Every step runs whatever the
# others give, and the target fails if any failed. signoff builds release
# 1.4, release 1.3 with its register-interface fixes, laid out anew in both
# outlines (flow/fix.mk). signoff-1.3 builds release 1.3, the 900 MHz grade
# with gated payload macro clocks, in both outlines (flow/power.mk).
# signoff-1.2 builds the 900 MHz grade from the release
# 1.1 sources (flow/grade.mk). signoff-1.1 builds each release-1.0 revision
# to its routed database, makes the release 1.1 ECO on it and signs off the
# two ECO layouts. signoff-1.0 signs off release 1.0 alone.
#
# A recipe line that calls make runs even in a dry run (make -n), so no
# such line holds another command. Each sign-off run and each group of
# checks is a target of its own, which the release's target asks for in a
# sub-make that keeps going after a failure, one target at a time.
SIGNOFF_THREADS ?= 10
REVISIONS := base narrow
FINAL_NETLIST ?= $(BUILD)/flow/results/asap7/kapuas_isq/$(FLOW_VARIANT)/6_final.v
FINAL_DEF ?= $(BUILD)/flow/$(FLOW_VARIANT)/final.def
SIGNOFF_1_1_CONFIGS := signoff/$(TOP)_eco1.toml signoff/$(TOP)_narrow_eco1.toml
SIGNOFF_1_0_CONFIGS := signoff/$(TOP).toml signoff/$(TOP)_narrow.toml
SIGNOFF_KEEP_GOING = $(MAKE) --no-print-directory -j 1 -k

.PHONY: signoff signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 check-final final-base final-narrow eco-base eco-narrow own-checks

final-base final-narrow: final-%:
	$(MAKE) final FLOW_VARIANT=$*
	$(MAKE) views FLOW_VARIANT=$*

eco-base eco-narrow: eco-%:
	$(MAKE) eco-final FLOW_VARIANT=$*
	$(MAKE) views FLOW_VARIANT=$*_eco1

# One whole sign-off run of a configuration, recorded
signoff-run/%:
	signoff run $* -j $(SIGNOFF_THREADS) --record

# Own checks of one release-1.0 revision on its final layout
own-checks:
	status=0; \
	for check in clock-skew check-final model-check views-test; do \
	  $(MAKE) $$check || { echo "FAIL $$check ($(FLOW_VARIANT))"; status=1; }; \
	done; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_LOG=$(BUILD)/own_checks/scan_shift_$(FLOW_VARIANT).log \
	  || { echo "FAIL scan-shift ($(FLOW_VARIANT))"; status=1; }; \
	$(MAKE) equiv NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(BUILD)/equiv_$(FLOW_VARIANT) \
	  || { echo "FAIL equiv ($(FLOW_VARIANT))"; status=1; }; \
	exit $$status

own-checks-base own-checks-narrow: own-checks-%:
	$(MAKE) own-checks FLOW_VARIANT=$*

eco-own-checks-base eco-own-checks-narrow: eco-own-checks-%:
	$(MAKE) eco-own-checks FLOW_VARIANT=$*

signoff: fix-signoff

signoff-1.3: power-signoff

signoff-1.2: grade-signoff

signoff-1.1:
	$(MAKE) synth
	$(MAKE) eco-sources
	$(MAKE) $(ECO_DIR)/reference.v
	$(MAKE) -j 2 eco-base eco-narrow
	$(SIGNOFF_KEEP_GOING) $(addprefix signoff-run/,$(SIGNOFF_1_1_CONFIGS)) \
	  $(addprefix eco-own-checks-,$(REVISIONS)) eco-payload-faults eco-payload-faults-test eco-reset-known \
	  eco-upset eco-compare-pins

signoff-1.0:
	$(MAKE) synth
	$(MAKE) -j 2 final-base final-narrow
	$(SIGNOFF_KEEP_GOING) $(addprefix signoff-run/,$(SIGNOFF_1_0_CONFIGS)) \
	  $(addprefix own-checks-,$(REVISIONS)) reset-known upset compare-pins

# Floorplan, regions, buffer membership, chains and the SLVT share on the
# routed layout
check-final: $(FINAL_DEF) $(FINAL_NETLIST)
	$(MAKE) check-floorplan FLOW_PLACED=$(FINAL_DEF)
	tclsh scripts/check_vt_share.tcl -netlist $(FINAL_NETLIST) -top $(TOP)
