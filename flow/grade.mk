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

.PHONY: grade-synth

grade-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(GRADE_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC)
