# Place and route

FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_WORK    ?= $(CURDIR)/build/flow

# Revision: base, or narrow for the outline without the north strip. Each
# has its own results, reports, logs and final files under FLOW_WORK.
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kapuas_isq/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kapuas_isq/$(FLOW_VARIANT)
FLOW_PLACED  := $(FLOW_WORK)/$(FLOW_VARIANT)/placed.def
FLOW_PLACED_NETLIST := $(FLOW_WORK)/$(FLOW_VARIANT)/placed.v
ifneq ($(filter %_900_fix,$(FLOW_VARIANT)),)
FLOW_NETLIST ?= $(CURDIR)/build/fix/synth/kapuas_isq.v
FLOW_SDC     ?= $(CURDIR)/build/fix/synth/kapuas_isq.sdc
else ifneq ($(filter %_900_power,$(FLOW_VARIANT)),)
FLOW_NETLIST ?= $(CURDIR)/build/power/synth/kapuas_isq.v
FLOW_SDC     ?= $(CURDIR)/build/power/synth/kapuas_isq.sdc
else ifneq ($(filter %_900,$(FLOW_VARIANT)),)
FLOW_NETLIST ?= $(CURDIR)/build/g900/synth/kapuas_isq.v
FLOW_SDC     ?= $(CURDIR)/build/g900/synth/kapuas_isq.sdc
else
FLOW_NETLIST ?= $(CURDIR)/build/synth/kapuas_isq.v
FLOW_SDC     ?= $(CURDIR)/build/synth/kapuas_isq.sdc
endif
FLOW_THREADS ?= 6

# Pictures and checks read DEF in the open OpenROAD
FLOW_VIEWER := $(shell command -v openroad)

# Scan flops stay usable so that repair can size them
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(FLOW_SDC) VERILOG_FILES=$(FLOW_NETLIST) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_TO_DEF = FLOW_ODB=$< FLOW_DEF=$@ $(OPENROAD_EXE) -no_init -no_splash -exit $(CURDIR)/flow/write_def.tcl

.PHONY: floorplan place picture check-floorplan check-floorplan-test

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_PLACED) $(FLOW_PLACED_NETLIST) $(FLOW_REPORTS)/placed_timing.rpt

picture: $(FLOW_REPORTS)/placed.png

# Netlist
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

# Floorplan
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_CONFIG) \
    flow/pins.tcl flow/regions.tcl
	$(FLOW_MAKE) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(FLOW_MAKE) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(FLOW_MAKE) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb \
    flow/pdn.tcl flow/pdn_check.tcl
	$(FLOW_MAKE) do-2_4_floorplan_pdn

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(FLOW_MAKE) do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb flow/write_def.tcl
	$(FLOW_TO_DEF)

# Scan swap, first placement and stitching
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb \
    flow/scan_swap.tcl flow/scan_stitch.tcl $(if $(filter %_900 %_900_power %_900_fix,$(FLOW_VARIANT)),flow/spares.tcl)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io

# The pins are placed with the floorplan, so pin placement is skipped
$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	cp $< $@

# Placement
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb flow/scan_enable_tree.tcl
	$(FLOW_MAKE) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/buffer_regions.tcl
	$(FLOW_MAKE) do-3_4_place_resized

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(FLOW_MAKE) do-3_5_place_dp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(FLOW_MAKE) do-3_place do-3_place.sdc

# Repair setup at placement, so that placed timing is read on buffered nets
$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb flow/repair_regions.tcl flow/buffer_regions.tcl \
    flow/place_repair.tcl
	$(FLOW_MAKE) do-3_6_place_repair_timing

$(FLOW_PLACED): $(FLOW_RESULTS)/3_6_place_repair_timing.odb flow/write_def.tcl
	mkdir -p $(@D)
	$(FLOW_TO_DEF)

$(FLOW_PLACED_NETLIST): $(FLOW_RESULTS)/3_6_place_repair_timing.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	FLOW_ODB=$< FLOW_NETLIST_OUT=$@ $(OPENROAD_EXE) -no_init -no_splash -exit $(CURDIR)/flow/write_netlist.tcl

# Placed timing at the slow corner
$(FLOW_REPORTS)/placed_timing.rpt: $(FLOW_RESULTS)/3_6_place_repair_timing.odb flow/report_placed.tcl
	mkdir -p $(@D)
	REPORT_ODB=$< REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_FILE=$@ \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl

# Layout picture
$(FLOW_REPORTS)/placed.png: $(FLOW_PLACED) flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl

# Floorplan check
check-floorplan: $(FLOW_PLACED)
	$(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DEF=$<

# The check must fail on a placed design with one pin on the wrong edge
FLOW_CASE_DEF = $(FLOW_WORK)/cases/check_floorplan_moved_pin.def

check-floorplan-test: $(FLOW_PLACED)
	mkdir -p $(dir $(FLOW_CASE_DEF))
	CASE_SOURCE_DEF=$< CASE_DEF=$(FLOW_CASE_DEF) \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/check_floorplan_moved_pin.tcl
	if $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DEF=$(FLOW_CASE_DEF) \
	    > $(FLOW_WORK)/cases/check_floorplan_moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a design with a moved pin"; exit 1; fi
	grep 'FAIL pins_off_planned_edge' $(FLOW_WORK)/cases/check_floorplan_moved_pin.log
	echo "check_floorplan failed on the moved pin, as it must"

# Guards on the placed design: unconstrained endpoints, names that match
# nothing, illegal macros and unconnected supplies
CHECK_CONSTRAINTS ?= $(FLOW_SDC)
CHECK_LOG ?= $(FLOW_REPORTS)/check_placed.log

.PHONY: check-placed check-placed-test

check-placed: $(FLOW_RESULTS)/3_6_place_repair_timing.odb flow/check_placed.tcl
	mkdir -p $(dir $(CHECK_LOG))
	CHECK_ODB=$< CHECK_SDC=$(FLOW_RESULTS)/3_place.sdc CHECK_CONSTRAINTS=$(abspath $(CHECK_CONSTRAINTS)) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl > $(CHECK_LOG) 2>&1 || { tail -n 30 $(CHECK_LOG); exit 1; }
	@unmatched=$$(grep -c -E 'STA-0(366|367|368|369|370|371|372|373|375)|not found' $(CHECK_LOG) || true); \
	  echo "names that match nothing: $$unmatched"; \
	  grep -E 'CHECK (PASS|FAIL)' $(CHECK_LOG); \
	  test "$$unmatched" = 0

# Show that the guard fails on constraints that name a missing port
check-placed-test: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	@if $(MAKE) --no-print-directory check-placed CHECK_CONSTRAINTS=tests/cases/unmatched_port.sdc \
	    CHECK_LOG=$(FLOW_REPORTS)/check_placed_test.log > /dev/null 2>&1; then \
	  echo "FAIL check-placed passed on tests/cases/unmatched_port.sdc"; exit 1; \
	else \
	  echo "PASS check-placed fails on tests/cases/unmatched_port.sdc"; \
	fi

# Stages after placement time and repair at both corners, and read the
# constraints again once the clock tree stands
FLOW_MAKE_CORNERS = $(FLOW_MAKE) CORNERS='slow fast' CTS_SDC_FILE=$(FLOW_SDC)

.PHONY: cts

cts: $(FLOW_RESULTS)/4_cts.odb

# Clock tree, then setup and hold repair
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_CONFIG) \
    flow/clock_tree.tcl flow/buffer_regions.tcl flow/repair_regions.tcl
	$(FLOW_MAKE_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE_CORNERS) do-4_cts

$(FLOW_WORK)/$(FLOW_VARIANT)/cts.def: $(FLOW_RESULTS)/4_cts.odb flow/write_def.tcl
	mkdir -p $(@D)
	$(FLOW_TO_DEF)

# Clock skew and insertion delay by branch, at both corners, in the open
# OpenROAD from DEF. The limits are the tree's targets unless SKEW_LIMIT or
# SKEW_LATENCY_LIMIT is given.
FLOW_SKEW = $(FLOW_MAKE_CORNERS) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/clock_skew.tcl \
  SKEW_SDC=$(FLOW_SDC) $(if $(SKEW_LIMIT),SKEW_LIMIT=$(SKEW_LIMIT)) \
  $(if $(SKEW_LATENCY_LIMIT),SKEW_LATENCY_LIMIT=$(SKEW_LATENCY_LIMIT))

.PHONY: clock-skew-cts clock-skew clock-skew-test

# A run that ends without its verdict fails too
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/kapuas_isq/$(FLOW_VARIANT)

clock-skew-cts: $(FLOW_WORK)/$(FLOW_VARIANT)/cts.def flow/clock_skew.tcl
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/clock_skew_cts.rpt
	$(FLOW_SKEW) SKEW_DEF=$< SKEW_PARASITICS=estimated SKEW_REPORT=$(FLOW_REPORTS)/clock_skew_cts.rpt \
	  RUN_LOG_NAME_STEM=clock_skew_cts
	grep 'clock skew: PASS' $(FLOW_LOGS)/clock_skew_cts.log

clock-skew: $(FLOW_WORK)/$(FLOW_VARIANT)/final.def flow/clock_skew.tcl
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/clock_skew_routed.rpt
	$(FLOW_SKEW) SKEW_DEF=$< SKEW_PARASITICS=extracted SKEW_REPORT=$(FLOW_REPORTS)/clock_skew_routed.rpt \
	  RUN_LOG_NAME_STEM=clock_skew_routed
	grep 'clock skew: PASS' $(FLOW_LOGS)/clock_skew_routed.log

.PHONY: grt route final

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_WORK)/$(FLOW_VARIANT)/final.def $(FLOW_WORK)/$(FLOW_VARIANT)/final.gds $(FLOW_REPORTS)/final.png

# Global route, with repair and antenna repair on its parasitics
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route_layers.tcl flow/global_route_repair.tcl \
    flow/buffer_regions.tcl
	$(FLOW_MAKE_CORNERS) do-5_1_grt

# Detailed route, then the clock balance and the hold repair on the routed
# wires, then filler cells. The router's database is kept as
# 5_2_1_detail_route.odb.
$(FLOW_RESULTS)/5_2_1_detail_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE_CORNERS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

$(FLOW_RESULTS)/5_2_2_clock_eco.odb: $(FLOW_RESULTS)/5_2_1_detail_route.odb flow/clock_eco.tcl
	$(FLOW_MAKE_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_2_2_clock_eco \
	  ECO_INPUT=5_2_1_detail_route.odb ECO_OUTPUT=5_2_2_clock_eco.odb

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_2_clock_eco.odb flow/hold_eco.tcl flow/buffer_regions.tcl
	$(FLOW_MAKE_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_3_hold_eco \
	  ECO_INPUT=5_2_2_clock_eco.odb ECO_OUTPUT=5_2_route.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_MAKE_CORNERS) do-5_3_fillcell

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(FLOW_MAKE_CORNERS) do-5_route do-5_route.sdc

# Metal fill, where the platform has rules for it, and the final database
# and DEF, written before extraction
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE_CORNERS) do-6_1_fill do-6_1_fill.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb flow/layer_rc.tcl
	$(FLOW_MAKE_CORNERS) do-6_final.sdc do-6_report

# GDS merge with the macros as empty cells
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE_CORNERS) do-gds

# The paths that sign-off reads
$(FLOW_WORK)/$(FLOW_VARIANT)/final.def: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(FLOW_WORK)/$(FLOW_VARIANT)/final.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Layout picture of the routed design
$(FLOW_REPORTS)/final.png: $(FLOW_WORK)/$(FLOW_VARIANT)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl

# The check must fail on a primary macro clocked from the checker's tree,
# and on a skew limit below the tree's skew
SKEW_CASE_DEF = $(FLOW_WORK)/cases/clock_skew_crossed_macro.def
SKEW_CASE_LOG = $(FLOW_WORK)/cases/clock_skew_crossed_macro.log
SKEW_UNROUTED_LOG = $(FLOW_WORK)/cases/clock_skew_unrouted.log

clock-skew-test: $(FLOW_WORK)/$(FLOW_VARIANT)/cts.def flow/clock_skew.tcl tests/cases/clock_skew_crossed_macro.tcl
	mkdir -p $(dir $(SKEW_CASE_DEF))
	CASE_SOURCE_DEF=$< CASE_DEF=$(SKEW_CASE_DEF) \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/tests/cases/clock_skew_crossed_macro.tcl
	if $(FLOW_SKEW) SKEW_DEF=$(SKEW_CASE_DEF) SKEW_PARASITICS=estimated SKEW_LIMIT=5 \
	    SKEW_REPORT=$(FLOW_WORK)/cases/clock_skew_crossed_macro.rpt > $(SKEW_CASE_LOG) 2>&1; then \
	  echo "clock skew passed a crossed macro and a 5 ps limit"; exit 1; fi
	grep 'FAIL macro clock pins are not on their copy' $(SKEW_CASE_LOG)
	grep -E 'FAIL (primary|checker|shared) skew .* over the limit of 5 ps' $(SKEW_CASE_LOG) | head -n 1
	echo "clock skew failed on the crossed macro and the 5 ps limit, as it must"
	if $(FLOW_SKEW) SKEW_DEF=$< SKEW_PARASITICS=extracted \
	    SKEW_REPORT=$(FLOW_WORK)/cases/clock_skew_unrouted.rpt > $(SKEW_UNROUTED_LOG) 2>&1; then \
	  echo "clock skew passed extracted wires of an unrouted tree"; exit 1; fi
	grep -E 'FAIL (the extraction gave no parasitics|clk_primary has no wire parasitics)' $(SKEW_UNROUTED_LOG)
	echo "clock skew failed on the unrouted tree, as it must"

# The check must fail on a primary macro clock gate of the weakest cell,
# whose macros then clock outside the skew target of the primary's
# registers. The case swaps the cell in the routed DEF, which extraction
# can't read, so both it and the unchanged layout are timed on estimated
# wires, which read up to about 20 ps later than extraction; the insertion
# and port-window limits are widened for both, and the unchanged layout
# must pass.
SKEW_WEAK_GATE_DEF = $(FLOW_WORK)/cases/clock_skew_weak_macro_gate.def
SKEW_WEAK_GATE_LOG = $(FLOW_WORK)/cases/clock_skew_weak_macro_gate.log
SKEW_ESTIMATED_LOG = $(FLOW_WORK)/cases/clock_skew_estimated.log
SKEW_CASE_LIMITS = SKEW_LATENCY_LIMIT=330 SKEW_PORT_WINDOW=50

.PHONY: clock-skew-macro-test

clock-skew-macro-test: $(FLOW_WORK)/$(FLOW_VARIANT)/final.def flow/clock_skew.tcl tests/cases/clock_skew_weak_macro_gate.tcl
	mkdir -p $(dir $(SKEW_WEAK_GATE_DEF))
	$(FLOW_SKEW) $(SKEW_CASE_LIMITS) SKEW_DEF=$< SKEW_PARASITICS=estimated \
	  SKEW_REPORT=$(FLOW_WORK)/cases/clock_skew_estimated.rpt > $(SKEW_ESTIMATED_LOG) 2>&1 \
	  || { echo "clock skew failed the unchanged layout on estimated wires (see $(SKEW_ESTIMATED_LOG))"; exit 1; }
	CASE_SOURCE_DEF=$< CASE_DEF=$(SKEW_WEAK_GATE_DEF) \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/tests/cases/clock_skew_weak_macro_gate.tcl
	if $(FLOW_SKEW) $(SKEW_CASE_LIMITS) SKEW_DEF=$(SKEW_WEAK_GATE_DEF) SKEW_PARASITICS=estimated \
	    SKEW_REPORT=$(FLOW_WORK)/cases/clock_skew_weak_macro_gate.rpt > $(SKEW_WEAK_GATE_LOG) 2>&1; then \
	  echo "clock skew passed a weak macro clock gate"; exit 1; fi
	grep 'FAIL primary macro clock pins and registers spread over' $(SKEW_WEAK_GATE_LOG)
	echo "clock skew failed on the weak macro clock gate, as it must"

# Timing at each corner, area and utilization after each stage, one corner
# loaded at a time as at sign-off
.PHONY: stage-report

STAGE_REPORT = $(FLOW_MAKE) CORNERS=$* run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl REPORT_FILE=$@

$(FLOW_REPORTS)/stage_cts_%.txt: $(FLOW_RESULTS)/4_cts.odb flow/report_stage.tcl
	$(STAGE_REPORT) REPORT_STAGE=cts REPORT_ODB=$< REPORT_SDC=$(FLOW_SDC) REPORT_PARASITICS=placement \
	  RUN_LOG_NAME_STEM=stage_cts_$*

$(FLOW_REPORTS)/stage_grt_%.txt: $(FLOW_RESULTS)/5_1_grt.odb flow/report_stage.tcl
	$(STAGE_REPORT) REPORT_STAGE=grt REPORT_ODB=$< REPORT_SDC=$(FLOW_SDC) REPORT_PARASITICS=global_routing \
	  RUN_LOG_NAME_STEM=stage_grt_$*

$(FLOW_REPORTS)/stage_route_%.txt: $(FLOW_RESULTS)/5_route.odb flow/report_stage.tcl
	$(STAGE_REPORT) REPORT_STAGE=route REPORT_ODB=$< REPORT_SDC=$(FLOW_SDC) REPORT_PARASITICS=extracted \
	  RUN_LOG_NAME_STEM=stage_route_$*

# List the stages that exist, then summarize them
STAGE_NAMES = $(if $(wildcard $(FLOW_RESULTS)/4_cts.odb),cts) $(if $(wildcard $(FLOW_RESULTS)/5_1_grt.odb),grt) \
  $(if $(wildcard $(FLOW_RESULTS)/5_route.odb),route)

stage-report: $(foreach stage,$(STAGE_NAMES),$(FLOW_REPORTS)/stage_$(stage)_slow.txt $(FLOW_REPORTS)/stage_$(stage)_fast.txt)
	tclsh flow/stage_summary.tcl $(FLOW_REPORTS) $(FLOW_WORK)/logs/asap7/kapuas_isq/$(FLOW_VARIANT) $(FLOW_REPORTS)/stages.rpt

# Congestion map and layout picture at global route, to judge before
# detailed routing
.PHONY: grt-pictures

$(FLOW_WORK)/$(FLOW_VARIANT)/grt.def: $(FLOW_RESULTS)/5_1_grt.odb flow/write_def.tcl
	mkdir -p $(@D)
	$(FLOW_TO_DEF)

# The router writes no congestion report when no edge is over capacity
$(FLOW_REPORTS)/grt_congestion.png: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/$(FLOW_VARIANT)/grt.def flow/congestion_map.py
	if ! grep -q 'GRT-9010' $(FLOW_LOGS)/5_1_grt.log; then : > $(FLOW_REPORTS)/congestion_post_repair.rpt; fi
	python3 flow/congestion_map.py $(FLOW_REPORTS)/congestion_post_repair.rpt $@ --def $(FLOW_WORK)/$(FLOW_VARIANT)/grt.def

$(FLOW_REPORTS)/grt.png: $(FLOW_WORK)/$(FLOW_VARIANT)/grt.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl

grt-pictures: $(FLOW_REPORTS)/grt_congestion.png $(FLOW_REPORTS)/grt.png

# Timing arcs of every cell of the routed netlist at the slow and the fast
# corner, in the flow's timer
.PHONY: arc-report

arc-report:
	mkdir -p $(FLOW_REPORTS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_arcs.tcl RUN_LOG_NAME_STEM=arcs \
	  ARCS_NETLIST=$(FLOW_RESULTS)/6_final.v ARCS_REPORT=$(FLOW_REPORTS)/arcs.txt
	grep '^arcs: PASS' $(FLOW_REPORTS)/arcs.txt
