# Tool commands

# Synthesis: a Tcl script that takes its inputs from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Equivalence: the RTL written as a flat reference, and the proof of a job file
REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) $(addprefix -I ,$(RTL_INCLUDES))
REFERENCE_SCAN = --remove-port scan_out
PROVE = eqcheck --config
EQUIV_JOB = tools/equiv.yaml
EQUIV_JOB_SCAN = constants: {scan_enable: 0}

# Place and route: the OpenROAD executable that the flow runs
OPENROAD_EXE = /usr/local/bin/laypnr

# Simulation
SIMULATE = poppy sim
SIMULATE_BENCH_OPTIONS = --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --cache $(abspath $(BENCH_DIR))/four_state
VERILATE = poppy verilate
