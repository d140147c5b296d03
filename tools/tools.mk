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
SIMULATE_BENCH_OPTIONS = --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --cache $(abspath $(BENCH_DIR))/four_state \
  $(SIMULATE_EXTRA_OPTIONS)
VERILATE = poppy verilate

# Mutant proofs (flow/mutants.mk): the patched RTL with the payload macro's
# model written as a reference without the macro's Liberty, the job template,
# the hints of a mutant's own relation, the reading of a proof's verdict, and
# the simulation options of a replay from registers at 0
MUTANT_REFERENCE_TOP ?= $(TOP)
MUTANT_REFERENCE = gatesyn ref --top $(MUTANT_REFERENCE_TOP) $(addprefix --lib ,$(LIB_FILES)) $(addprefix -I ,$(RTL_INCLUDES))
MUTANT_EQUIV_JOB = tools/mutant_equiv.yaml
MUTANT_HINTS_DIR = tools/mutant_hints
MUTANT_HINTS = python3 tools/mutant_hints.py
MUTANT_VERDICT = python3 tools/mutant_verdict.py
MUTANT_REPLAY_OPTIONS = --top replay_tb --timescale 1ns/1ps --x-initial 0 -nospecify
