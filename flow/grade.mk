# 900 MHz grade
#
# The release 1.1 function (the sources with the patches of eco/ applied,
# as eco-sources writes them) is synthesized again at 1111 ps and laid out
# from the same floorplan scripts in two flow variants, base_900 and
# narrow_900, each with its own results.

GRADE_DIR       := $(BUILD)/g900
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SDC       := constraints/func_900.sdc
GRADE_NETLIST   := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_PERIOD_NS := 1.111

# Write the design description of a copy of the sources for the grade: as
# write_design_json, with clk at the grade's period and the grade's
# functional constraints. Arguments: the copy, the output.
write_grade_design_json = $(call write_design_json,$(1),$(2)); \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  clock = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
  d["flow"]["sdc"] = [sys.argv[3]]; \
  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(2) $(GRADE_PERIOD_NS) $(GRADE_SDC)

.PHONY: grade-synth

$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json
	mkdir -p $(GRADE_DIR)
	$(call write_grade_design_json,$(ECO_SOURCES),$@)

grade-synth: $(GRADE_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(GRADE_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC)

# Worst path of each group and the kill registers' clock arrival, on
# extracted wires at one corner
.PHONY: group-report

GROUP_CORNER ?= slow

group-report: $(FLOW_RESULTS)/6_final.odb flow/group_paths.tcl
	$(FLOW_MAKE) CORNERS=$(GROUP_CORNER) run RUN_SCRIPT=$(CURDIR)/flow/group_paths.tcl \
	  RUN_LOG_NAME_STEM=group_paths_$(GROUP_CORNER) REPORT_ODB=$< REPORT_SDC=$(FLOW_SDC) \
	  REPORT_FILE=$(FLOW_REPORTS)/group_paths_$(GROUP_CORNER).txt
	cat $(FLOW_REPORTS)/group_paths_$(GROUP_CORNER).txt

# Layouts of the grade: the routed database, GDS and views of each outline
.PHONY: grade-base grade-narrow grade-own-checks grade-compare-pins grade-signoff

grade-base grade-narrow: grade-%:
	$(MAKE) final FLOW_VARIANT=$*_900
	$(MAKE) views FLOW_VARIANT=$*_900
	$(MAKE) grade-picture FLOW_VARIANT=$*_900

# Own checks of one grade layout, FLOW_VARIANT base_900 or narrow_900. The
# equivalence check holds the routed netlist to the release 1.1 sources,
# or to the sources and synthesis that OWN_CHECKS_RTL_FILES and
# OWN_CHECKS_SYNTH_DIR name.
OWN_CHECKS_RTL_FILES ?= $(ECO_RTL_FILES)
OWN_CHECKS_SYNTH_DIR ?= $(GRADE_SYNTH_DIR)

grade-own-checks:
	status=0; \
	for check in clock-skew check-final check-floorplan-spare-flop-test model-check views-test group-report; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check ($(FLOW_VARIANT))"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) \
	  SCAN_LOG=$(BUILD)/own_checks/scan_shift_$(FLOW_VARIANT).log \
	  || { echo "FAIL scan-shift ($(FLOW_VARIANT))"; status=1; }; \
	$(MAKE) --no-print-directory equiv NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(BUILD)/equiv_$(FLOW_VARIANT) \
	  RTL_FILES="$(OWN_CHECKS_RTL_FILES)" SYNTH_DIR=$(OWN_CHECKS_SYNTH_DIR) -o $(OWN_CHECKS_SYNTH_DIR)/$(TOP).v \
	  || { echo "FAIL equiv ($(FLOW_VARIANT))"; status=1; }; \
	exit $$status

# Pins of the two grade layouts against each other, and of each against
# release 1.0's layout of its outline
grade-compare-pins:
	status=0; \
	$(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/base_900/final.def \
	  PINS_NARROW_DEF=$(FLOW_WORK)/narrow_900/final.def PINS_DIR=$(BUILD)/pins_900 || status=1; \
	for outline in base narrow; do \
	  $(MAKE) --no-print-directory compare-pins PINS_BASE_DEF=$(FLOW_WORK)/$$outline/final.def \
	    PINS_NARROW_DEF=$(FLOW_WORK)/$${outline}_900/final.def PINS_DIR=$(BUILD)/pins_900_$$outline || status=1; \
	done; \
	exit $$status

# Whole build and sign-off of the grade in both outlines. The release-1.0
# layouts are built to their final DEF for the pin comparison.
GRADE_CONFIGS := signoff/$(TOP)_900.toml signoff/$(TOP)_narrow_900.toml

.PHONY: release-1.0-base release-1.0-narrow

release-1.0-base release-1.0-narrow: release-1.0-%:
	$(MAKE) $(FLOW_WORK)/$*/final.def FLOW_VARIANT=$*

grade-own-checks-base grade-own-checks-narrow: grade-own-checks-%:
	$(MAKE) grade-own-checks FLOW_VARIANT=$*_900

grade-signoff:
	$(MAKE) synth
	$(MAKE) eco-sources
	$(MAKE) grade-synth
	$(MAKE) -j 2 grade-base grade-narrow
	$(MAKE) -j 2 release-1.0-base release-1.0-narrow
	$(SIGNOFF_KEEP_GOING) $(addprefix signoff-run/,$(GRADE_CONFIGS)) \
	  grade-own-checks-base grade-own-checks-narrow eco-reset-known eco-upset grade-compare-pins

# Placement picture of a grade layout: regions, loop fences, macros, spare
# clusters and spare flops, and the strip that the narrowed outline gives up
.PHONY: grade-picture

grade-picture: $(FLOW_WORK)/$(FLOW_VARIANT)/final.def flow/placement_picture.py
	PICTURE_BASE_DIE='$(PLACEMENT_BASE_DIE)' PICTURE_BASE_CORE='$(PLACEMENT_BASE_CORE)' \
	  python3 flow/placement_picture.py $< $(FLOW_WORK)/$(FLOW_VARIANT)/placement.png --title "$(FLOW_VARIANT)" \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
