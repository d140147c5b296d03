# Pin comparison of the base and narrowed revisions

FLOW_WORK ?= $(CURDIR)/build/flow

PINS_DIR ?= build/pins
PINS_BASE_DEF ?= $(FLOW_WORK)/base/final.def
PINS_NARROW_DEF ?= $(FLOW_WORK)/narrow/final.def
PINS_TABLE ?= $(PINS_DIR)/pins.csv
PINS_SUMMARY ?= $(PINS_DIR)/summary.txt

.PHONY: compare-pins compare-pins-test

# The routed DEFs are not prerequisites, so that a comparison never starts
# the flow. The script fails on a missing DEF.
compare-pins: scripts/compare_pins.tcl
	mkdir -p $(PINS_DIR)
	tclsh scripts/compare_pins.tcl -base $(PINS_BASE_DEF) -narrow $(PINS_NARROW_DEF) \
	  -table $(PINS_TABLE) -summary $(PINS_SUMMARY)

# The comparison must fail on a narrowed layout with one west pin moved by
# one M4 track. With only one routed DEF, that DEF stands for both sides.
PINS_CASE_DIR ?= $(PINS_DIR)/cases
PINS_CASE_PORT ?= dispatch_valid
PINS_CASE_DEF = $(PINS_CASE_DIR)/compare_pins_moved_west.def
PINS_CASE_LOG = $(PINS_CASE_DIR)/compare_pins_moved_west.log

compare-pins-test: scripts/compare_pins.tcl tests/cases/compare_pins_moved_west.tcl
	mkdir -p $(PINS_CASE_DIR)
	if [ -f $(PINS_BASE_DEF) ] && [ -f $(PINS_NARROW_DEF) ]; then \
	  base=$(PINS_BASE_DEF); source=$(PINS_NARROW_DEF); \
	elif [ -f $(PINS_BASE_DEF) ]; then \
	  base=$(PINS_BASE_DEF); source=$$base; \
	  echo "no $(PINS_NARROW_DEF), so $$base stands for both revisions"; \
	elif [ -f $(PINS_NARROW_DEF) ]; then \
	  base=$(PINS_NARROW_DEF); source=$$base; \
	  echo "no $(PINS_BASE_DEF), so $$base stands for both revisions"; \
	else \
	  echo "FAIL compare-pins-test: neither $(PINS_BASE_DEF) nor $(PINS_NARROW_DEF) exists"; exit 1; \
	fi; \
	tclsh tests/cases/compare_pins_moved_west.tcl -source $$source -output $(PINS_CASE_DEF) -port $(PINS_CASE_PORT); \
	status=0; \
	tclsh scripts/compare_pins.tcl -base $$base -narrow $(PINS_CASE_DEF) \
	  -table $(PINS_CASE_DIR)/compare_pins_moved_west.csv > $(PINS_CASE_LOG) 2>&1 || status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "FAIL compare-pins passed a layout with $(PINS_CASE_PORT) moved (see $(PINS_CASE_LOG))"; exit 1; \
	fi; \
	if [ $$status != 1 ] \
	    || ! grep -E '^pins: +$(PINS_CASE_PORT) +west +M4 .*differs \(position\)$$' $(PINS_CASE_LOG) \
	    || ! grep -E '^pins: FAIL 1 of ' $(PINS_CASE_LOG); then \
	  echo "FAIL compare-pins failed on the moved pin without the expected message (see $(PINS_CASE_LOG))"; exit 1; \
	fi
	echo "PASS compare-pins fails on $(PINS_CASE_PORT) moved by one M4 track, as it must"

# Pin table of the integration notes, generated from the comparison
.PHONY: pin-table

pin-table: compare-pins scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl $(PINS_TABLE) doc/pin_table.rst
