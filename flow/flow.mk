# Place and route

FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kapuas_isq/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kapuas_isq/base
FLOW_PLACED  := $(FLOW_WORK)/base/placed.def
FLOW_PLACED_NETLIST := $(FLOW_WORK)/base/placed.v
FLOW_NETLIST ?= $(CURDIR)/build/synth/kapuas_isq.v
FLOW_SDC     ?= $(CURDIR)/build/synth/kapuas_isq.sdc
FLOW_THREADS ?= 6

# Pictures and checks read DEF in the open OpenROAD
FLOW_VIEWER := $(shell command -v openroad)

# Scan flops stay usable so that repair can size them
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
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
    flow/scan_swap.tcl flow/scan_stitch.tcl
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
$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb flow/repair_regions.tcl flow/buffer_regions.tcl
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
