# Upset of a bound port bit in the primary, release 1.3

PORT_UPSET_LOG ?= $(OWN_DIR)/port_upset_power.log
PORT_UPSET_RTL ?= $(POWER_RTL_FILES)

.PHONY: power-port-upset power-port-upset-test

power-port-upset: BENCH_TOP = port_upset_tb
power-port-upset: BENCH_DIR = $(OWN_DIR)/port_upset
power-port-upset: BENCH_SEED = 1
power-port-upset: $(POWER_DIR)/design.json
	@echo "power-port-upset: four-state RTL, $(words $(PORT_UPSET_RTL)) files under $(firstword $(dir $(PORT_UPSET_RTL)))"
	@test -n "$(PORT_UPSET_RTL)" -a -n "$(OWN_CLOCK_GATE_MODEL)" \
	  || { echo "FAIL power-port-upset: no RTL list or no clock-gate model"; exit 1; }
	@mkdir -p $(OWN_DIR)/port_upset $(dir $(PORT_UPSET_LOG))
	@$(call own_simulate,power-port-upset,$(PORT_UPSET_LOG),^PORT UPSET PASS,\
	  $(OWN_CLOCK_GATE_MODEL) $(OWN_MACRO_MODEL) $(PORT_UPSET_RTL) tests/power/port_upset_tb.sv)

# Show that the check fails on the release 1.2 RTL. Its dispatch writes both
# port replicas, so the primary reads the new micro-op's own row on the
# wrong port and names that micro-op's ROB index.
power-port-upset-test: $(ECO_DIR)/design.json
	@mkdir -p $(OWN_CASES)
	@$(call own_expect_failure,power-port-upset,the release 1.2 RTL,PORT_UPSET_RTL="$(ECO_RTL_FILES)" \
	  PORT_UPSET_LOG=$(OWN_CASES)/port_upset_release_1_2.log,$(OWN_CASES)/port_upset_test.log,^FAIL .*rob_index)
