# Release 1.1 ECO on the routed release-1.0 databases
#
# The release-1.0 sources and scripts build each revision's database as
# before. The patches in eco/ are applied to a copy of the sources in
# ECO_DIR, and the ECO stage changes a copy of each revision's routed
# database before filler cells. Run the targets with FLOW_VARIANT set to the
# release-1.0 revision (base or narrow); the ECO's results go to its own
# variant, FLOW_VARIANT_eco1.

ECO_NAME     := eco1
ECO_DIR      := $(BUILD)/$(ECO_NAME)
ECO_SOURCES  := $(ECO_DIR)/src
ECO_VARIANT   = $(FLOW_VARIANT)_$(ECO_NAME)
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/kapuas_isq/$(ECO_VARIANT)
ECO_PICTURE   = $(FLOW_WORK)/$(ECO_VARIANT)/placement.png
ECO_START     = $(FLOW_RESULTS)/5_2_route.odb
ECO_PATCHES  := eco/rtl.patch eco/bench.patch

# Cells of the change: logic in LVT, flip-flops as the scan swap gives them
ECO_SETTINGS = ECO_LOGIC_VT=L ECO_FLOP_CELL=SDFHx1_ASAP7_75t_R ECO_CLOCK_SINKS=2 \
  ECO_CLOCK_CLUSTER=10 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_SL \
  ECO_START_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

.PHONY: eco-sources eco eco-final

eco-sources: $(ECO_DIR)/design.json

# Write the design description of a patched copy of the sources, with its
# paths from the repository's root. Arguments: the copy, the output.
write_design_json = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  prefix = sys.argv[2] + "/"; \
  d["files"] = [prefix + f for f in d["files"]]; \
  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
  d["spec"] = "doc/specification.rst"; d["model"] = prefix + d["model"]; \
  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(1)/design.json $(1) $(2)

# Copy the sources and apply the patches. A patch that no longer applies
# stops the build.
$(ECO_DIR)/design.json: $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/* model/*.sv sim/*.sv tests/unit/*)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model sim design.json $(ECO_SOURCES)/
	cp -r tests/unit $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SOURCES) --batch --forward --dry-run < $$patch > /dev/null \
	    || { echo "FAIL $$patch does not apply to the release-1.0 sources"; exit 1; }; \
	  patch -p1 -d $(ECO_SOURCES) --batch --forward < $$patch; \
	done
	$(call write_design_json,$(ECO_SOURCES),$@)

# Synthesis of the patched RTL, and the equivalence reference: the patched
# synthesis of the changed and new modules, the release-1.0 synthesis of
# every unchanged instance, flattened
ECO_CHANGED_MODULES := $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' eco/rtl.patch)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCES)/design.json 2>/dev/null))

$(ECO_SYNTH_DIR)/$(TOP)_hierarchy.v: $(ECO_DIR)/design.json tools/synth.tcl $(SDC_FILES)
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/$(TOP).v BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_DIR)/reference.v: $(ECO_SYNTH_DIR)/$(TOP)_hierarchy.v $(SYNTH_DIR)/$(TOP)_hierarchy.v flow/eco_reference.py
	python3 flow/eco_reference.py --release $(SYNTH_DIR)/$(TOP)_hierarchy.v \
	  --patched $(ECO_SYNTH_DIR)/$(TOP)_hierarchy.v --changed $(ECO_CHANGED_MODULES) --output $(ECO_DIR)/reference_hierarchy.v
	yosys -q -l $(ECO_DIR)/reference.log -p "$(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),read_liberty -lib $(lib);) \
	  read_verilog $(ECO_DIR)/reference_hierarchy.v; hierarchy -check -top $(TOP); flatten; \
	  write_verilog -noattr -noexpr $@"

# The release-1.0 routed database before filler cells, which the ECO's
# frozen check compares with
$(FLOW_WORK)/$(FLOW_VARIANT)/start.def: $(ECO_START) flow/write_def.tcl
	mkdir -p $(@D)
	$(FLOW_TO_DEF)

# The change, then the hold repair of the routed flow on its result
$(ECO_RESULTS)/5_2_4_eco.odb: $(ECO_START) flow/eco.tcl flow/eco_place.tcl flow/buffer_regions.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/5_2_start.odb
	cp $(FLOW_RESULTS)/*.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	$(FLOW_MAKE_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_4_eco ECO_INPUT=5_2_start.odb ECO_OUTPUT=5_2_4_eco.odb $(ECO_SETTINGS)

$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_4_eco.odb flow/hold_eco.tcl flow/buffer_regions.tcl
	$(FLOW_MAKE_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_5_hold_eco ECO_INPUT=5_2_4_eco.odb ECO_OUTPUT=5_2_route.odb

# Filler cells, the final database and the GDS of the changed layout, one
# step at a time, because the flow's steps name no order among themselves
ECO_FINAL_STEPS := do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
  do-6_final.sdc do-6_report do-gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_2_route.odb flow/layer_rc.tcl
	for step in $(ECO_FINAL_STEPS); do \
	  $(FLOW_MAKE_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) $$step || exit 1; \
	done

$(FLOW_WORK)/$(ECO_VARIANT)/final.def: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(FLOW_WORK)/$(ECO_VARIANT)/final.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

eco: $(ECO_DIR)/design.json $(ECO_DIR)/reference.v $(FLOW_WORK)/$(FLOW_VARIANT)/start.def $(ECO_RESULTS)/5_2_route.odb

eco-final: eco $(FLOW_WORK)/$(ECO_VARIANT)/final.def $(FLOW_WORK)/$(ECO_VARIANT)/final.gds $(ECO_PICTURE)

# Own checks of an ECO layout. The ECO variant has no flow stages, so no
# target of the flow may be asked to rebuild its final files: they are read
# as they are, and the floorplan check runs on them directly, with the
# targets and netlist of the release-1.0 revision.
ECO_FINAL_DEF = $(FLOW_WORK)/$(ECO_VARIANT)/final.def
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_CASE_DEF = $(FLOW_WORK)/cases/check_floorplan_spare_in_checker.def

.PHONY: eco-own-checks eco-check-final eco-check-final-test

eco-check-final:
	@test -f $(ECO_FINAL_DEF) || { echo "FAIL eco-check-final: no layout $(ECO_FINAL_DEF)"; exit 1; }
	$(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DEF=$(ECO_FINAL_DEF)
	tclsh scripts/check_vt_share.tcl -netlist $(ECO_FINAL_NETLIST) -top $(TOP)

eco-own-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-skew FLOW_VARIANT=$(ECO_VARIANT) -o $(ECO_FINAL_DEF) \
	  || { echo "FAIL clock-skew ($(ECO_VARIANT))"; status=1; }; \
	for check in eco-check-final eco-check-final-test; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check ($(ECO_VARIANT))"; status=1; }; \
	done; \
	for check in model-check views-test; do \
	  $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(ECO_VARIANT) \
	    || { echo "FAIL $$check ($(ECO_VARIANT))"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
	  SCAN_CHAINS_REPORT=$(ECO_RESULTS)/scan_chains.txt SCAN_LOG=$(BUILD)/own_checks/scan_shift_$(ECO_VARIANT).log \
	  || { echo "FAIL scan-shift ($(ECO_VARIANT))"; status=1; }; \
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_FINAL_NETLIST) EQUIV_DIR=$(BUILD)/equiv_$(ECO_VARIANT) \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) -o $(ECO_SYNTH_DIR)/$(TOP).v \
	  || { echo "FAIL equiv ($(ECO_VARIANT))"; status=1; }; \
	exit $$status

eco-check-final-test:
	mkdir -p $(dir $(ECO_CASE_DEF))
	CASE_SOURCE_DEF=$(ECO_FINAL_DEF) CASE_DEF=$(ECO_CASE_DEF) \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/check_floorplan_spare_in_checker.tcl
	if $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DEF=$(ECO_CASE_DEF) \
	    > $(FLOW_WORK)/cases/check_floorplan_spare_in_checker.log 2>&1; then \
	  echo "check_floorplan passed a primary spare in the checker's region"; exit 1; fi
	grep 'FAIL spares_of_primary_misplaced' $(FLOW_WORK)/cases/check_floorplan_spare_in_checker.log
	echo "check_floorplan failed on the misplaced spare, as it must"

# Testbench on the patched RTL
.PHONY: eco-bench eco-payload-faults eco-payload-faults-test

eco-bench: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO_DIR))/tb

# Payload faults forced on internal nets of the patched RTL, in the
# four-state simulator. The check must fail on the release-1.0 RTL, which
# has no payload compare.
PAYLOAD_FAULTS_LOG ?= $(OWN_DIR)/payload_faults.log
PAYLOAD_FAULTS_RTL ?= $(ECO_RTL_FILES)
PAYLOAD_FAULTS_BENCH ?= $(ECO_SOURCES)/tests/unit/payload_fault_tb.sv

eco-payload-faults: BENCH_TOP = payload_fault_tb
eco-payload-faults: BENCH_DIR = $(OWN_DIR)/payload_faults
eco-payload-faults: BENCH_SEED = 1
eco-payload-faults: $(ECO_DIR)/design.json
	@echo "payload-faults: four-state RTL, $(words $(PAYLOAD_FAULTS_RTL)) files"
	@test -n "$(PAYLOAD_FAULTS_RTL)" -a -n "$(OWN_CLOCK_GATE_MODEL)" \
	  || { echo "FAIL payload-faults: no RTL list or no clock-gate model"; exit 1; }
	@mkdir -p $(OWN_DIR)/payload_faults $(dir $(PAYLOAD_FAULTS_LOG))
	@$(call own_simulate,payload-faults,$(PAYLOAD_FAULTS_LOG),^PAYLOAD FAULTS PASS,\
	  $(OWN_CLOCK_GATE_MODEL) $(OWN_MACRO_MODEL) $(PAYLOAD_FAULTS_RTL) $(PAYLOAD_FAULTS_BENCH))

eco-payload-faults-test: $(ECO_DIR)/design.json
	@mkdir -p $(OWN_CASES)
	@$(call own_expect_failure,eco-payload-faults,the release-1.0 RTL,PAYLOAD_FAULTS_RTL="$(RTL_FILES)" \
	  PAYLOAD_FAULTS_LOG=$(OWN_CASES)/payload_faults_release_1_0.log,$(OWN_CASES)/payload_faults_test.log,FAIL cycle)

# Own RTL checks on the patched RTL, and the pin comparison of the two ECO
# layouts
ECO_RTL_NAMES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SOURCES)/design.json 2>/dev/null)

.PHONY: eco-reset-known eco-upset eco-compare-pins

eco-reset-known eco-upset: eco-%: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory $* OWN_RTL_ROOT=$(ECO_SOURCES) RTL_FILES="$(ECO_RTL_NAMES)" \
	  RESET_KNOWN_LOG=$(OWN_DIR)/reset_known_$(ECO_NAME).log UPSET_LOG=$(OWN_DIR)/upset_$(ECO_NAME).log

eco-compare-pins:
	$(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/base_$(ECO_NAME)/final.def \
	  PINS_NARROW_DEF=$(FLOW_WORK)/narrow_$(ECO_NAME)/final.def PINS_DIR=$(BUILD)/pins_$(ECO_NAME)

# Placement picture of an ECO layout: regions, loop fences, macros and
# spare clusters, and for the narrowed revision the strip of the base
# outline that it gives up
PLACEMENT_BASE_DIE := $(shell sed -n 's/^export BASE_DIE_AREA *= *//p' flow/config.mk)
PLACEMENT_BASE_CORE := $(shell sed -n 's/^export BASE_CORE_AREA *= *//p' flow/config.mk)

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DEF) flow/placement_picture.py
	PICTURE_BASE_DIE='$(PLACEMENT_BASE_DIE)' PICTURE_BASE_CORE='$(PLACEMENT_BASE_CORE)' \
	  python3 flow/placement_picture.py $< $@ --title "$(ECO_VARIANT)" --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
