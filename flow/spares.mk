# Spare cells of the 900 MHz grade

# The floorplan check must fail on a grade layout with a spare flop of the
# primary in the checker's region
SPARE_FLOP_CASE_DEF = $(FLOW_WORK)/cases/check_floorplan_spare_flop_misplaced.def
SPARE_FLOP_CASE_LOG = $(FLOW_WORK)/cases/check_floorplan_spare_flop_misplaced.log

.PHONY: check-floorplan-spare-flop-test

check-floorplan-spare-flop-test: $(FLOW_PLACED)
	mkdir -p $(dir $(SPARE_FLOP_CASE_DEF))
	CASE_SOURCE_DEF=$< CASE_DEF=$(SPARE_FLOP_CASE_DEF) \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/check_floorplan_spare_flop_misplaced.tcl
	if $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_VIEWER) \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DEF=$(SPARE_FLOP_CASE_DEF) \
	    > $(SPARE_FLOP_CASE_LOG) 2>&1; then \
	  echo "check_floorplan passed a spare flop of the primary in the checker's region"; exit 1; fi
	grep 'FAIL spare_flops_of_primary_misplaced' $(SPARE_FLOP_CASE_LOG)
	echo "check_floorplan failed on the misplaced spare flop, as it must"
