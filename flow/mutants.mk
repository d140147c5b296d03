# Proofs of the mutant survivors of the sign-off draw on the patched RTL
#
# Each patch in tests/mutants/ is one mutant of the draw, written against the
# patched RTL of release 1.1 (ECO_SOURCES, from make eco-sources), or of the
# release that MUTANT_SOURCES names (flow/power.mk for release 1.3). The patch
# is applied to a copy under MUTANT_DIR/NAME/src, the mutated RTL is
# synthesized there by the project's synthesis, and the mutant's netlist is
# proved against the reference of the patched RTL by the equivalence tool,
# sequentially at the block's outputs. Both designs take the payload macro's
# simulation model instead of its Liberty, so the macros are logic in the
# proof and their pins are no compare points. A mutant may bring hints of its
# own relation (MUTANT_HINTS_DIR/NAME.lec); the tool checks them and believes
# nothing in them.
#
# mutant-proofs fails unless every proof ends with a definite verdict, and
# prints PROVED EQUIVALENT, or NOT EQUIVALENT with the counterexample, for
# each. A proof that ends undecided, times out or crashes fails the target.
# mutant-proofs-test runs the same proof on a mutant that the outputs plainly
# show (MUTANT_CASE) and passes only if it ends NOT EQUIVALENT, and
# mutant-proofs-qualified-test does so under the wrapper of the outputs.

MUTANT_DIR      ?= $(BUILD)/mutant_proofs
MUTANTS         ?= $(sort $(basename $(notdir $(wildcard tests/mutants/*.patch))))

# The patched sources that the mutants are written against: release 1.1's
# unless a release's target names its own
MUTANT_SOURCES  ?= $(ECO_SOURCES)
MUTANT_RTL       = $(or $(MUTANT_RTL_FILES),$(ECO_RTL_FILES))
MUTANT_DESIGN   ?= $(ECO_DIR)/design.json
MUTANT_CASE     := issue_dest_tag_3_stuck_1
MUTANT_CASE_PATCH := tests/cases/$(MUTANT_CASE).patch
MUTANT_MODEL     = $(MUTANT_SOURCES)/sim/fakeregfile_32x46.sv
MUTANT_REFERENCE_DIR := $(MUTANT_DIR)/reference

# Proofs at the outputs as the interface defines them: a wrapper masks each
# issue port's tags and payload with its valid, in both designs. Each mutant
# listed has hints of its own for this proof (NAME.qualified.lec).
MUTANTS_QUALIFIED ?= primary_read_enable_b0h1p0_stuck_1
QUALIFIED_TOP     := kapuas_isq_qualified
QUALIFIED_WRAPPER := tests/mutants/qualified_outputs.sv
MUTANT_QUALIFIED_REFERENCE_DIR := $(MUTANT_DIR)/reference_qualified

# What a proof compares: the top, the reference, the wrapper, and the prefix
# of its folder and suffix of its hints; the plain proof by default
PROOF_TOP           = $(TOP)
PROOF_REFERENCE_DIR = $(MUTANT_REFERENCE_DIR)
PROOF_WRAPPER       =
PROOF_FOLDER        =
PROOF_HINTS         =

# The tool's own budget, and the wall clock at which the proof is stopped
MUTANT_WALL_S    ?= 1500
MUTANT_TIMEOUT_S ?= 1800
MUTANT_THREADS   ?= 4

.PHONY: mutant-proofs mutant-proofs-test

# The RTL files of a copy of the patched sources under a folder
mutant_rtl_files = $(patsubst $(MUTANT_SOURCES)/%,$(1)/%,$(MUTANT_RTL)) $(1)/sim/fakeregfile_32x46.sv

# The reference of the patched RTL, with the macro's model
$(MUTANT_REFERENCE_DIR)/reference.v: $(MUTANT_DESIGN) $(MUTANT_MODEL)
	mkdir -p $(@D)
	$(MUTANT_REFERENCE) -o $@ --findings $(@D)/findings.txt $(MUTANT_RTL) $(MUTANT_MODEL)

# The same under the wrapper of the outputs
$(MUTANT_QUALIFIED_REFERENCE_DIR)/reference.v: MUTANT_REFERENCE_TOP = $(QUALIFIED_TOP)
$(MUTANT_QUALIFIED_REFERENCE_DIR)/reference.v: $(MUTANT_DESIGN) $(MUTANT_MODEL) $(QUALIFIED_WRAPPER)
	mkdir -p $(@D)
	$(MUTANT_REFERENCE) -o $@ --findings $(@D)/findings.txt $(MUTANT_RTL) $(MUTANT_MODEL) $(QUALIFIED_WRAPPER)

# One mutant: copy, patch, synthesize, prove. Arguments: name, patch, expected
# verdict (empty: either). The proof runs in the real path of its folder, with
# every input one folder below; its last line is the verdict.
define mutant_proof
	@name=$(1); patch=$(2); dir=$(MUTANT_DIR)/$(PROOF_FOLDER)$$name; start=$$(date +%s); \
	echo "mutant $$name: $$patch on the patched RTL, top $(PROOF_TOP), in $$dir"; \
	rm -rf $$dir; mkdir -p $$dir/src $$dir/proof/in; \
	cp -r $(MUTANT_SOURCES)/rtl $(MUTANT_SOURCES)/sim $$dir/src/; \
	patch -p1 -d $$dir/src --batch --forward --dry-run < $$patch > /dev/null \
	  || { echo "$$name: FAIL $$patch does not apply to the patched RTL"; exit 1; }; \
	patch -p1 -d $$dir/src --batch --forward < $$patch > $$dir/patch.log; \
	$(MAKE) --no-print-directory $$dir/synth/$(PROOF_TOP).v BUILD=$$dir TOP=$(PROOF_TOP) MACRO_LIB_FILES= \
	  RTL_FILES="$(call mutant_rtl_files,$$dir/src) $(PROOF_WRAPPER)" > $$dir/synth_make.log 2>&1 \
	  || { echo "$$name: FAIL the synthesis of the mutant (see $$dir/synth_make.log)"; exit 1; }; \
	real=$$(realpath $$dir/proof); \
	cp $(PROOF_REFERENCE_DIR)/reference.v $(PROOF_REFERENCE_DIR)/reference.v.boxes $$real/in/; \
	cp $$dir/synth/$(PROOF_TOP).v $$real/in/netlist.v; \
	cp -r $$dir/synth/stages $$real/in/stages; \
	hints="'in/stages'"; \
	if [ -f $(MUTANT_HINTS_DIR)/$$name$(PROOF_HINTS).lec ]; then \
	  $(MUTANT_HINTS) --golden $$real/in/reference.v --netlist $$real/in/netlist.v \
	    --record $$dir/synth/registers.tsv --mutant $(MUTANT_HINTS_DIR)/$$name$(PROOF_HINTS).lec \
	    --output $$real/in/hints.lec || exit 1; \
	  hints="$$hints, 'in/hints.lec'"; \
	fi; \
	liberty=$$(printf "'%s', " $(LIB_FILES)); \
	sed -e "s|@TOP@|$(PROOF_TOP)|g" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$$hints|" \
	  -e "s|@WALL@|$(MUTANT_WALL_S)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" $(MUTANT_EQUIV_JOB) > $$real/job.yaml; \
	proof_start=$$(date +%s); \
	status=0; ( cd $$real && timeout $(MUTANT_TIMEOUT_S) $(PROVE) job.yaml > prove.log 2>&1 ) || status=$$?; \
	now=$$(date +%s); \
	echo "$$name: proof $$(( now - proof_start )) s, all $$(( now - start )) s, exit status $$status (log $$dir/proof/prove.log)"; \
	$(MUTANT_VERDICT) --name $$name --status $$status --report $$real/report.json \
	  --trace $$real/difference.vcd --seconds $$(( now - proof_start )) $(if $(3),--expect $(3)) \
	  | tee $$dir/verdict.txt; \
	exit $${PIPESTATUS[0]}
endef

# Each proof runs alone, at MUTANT_THREADS threads, first at every output and
# then under the wrapper; the target fails if any proof has no definite verdict
mutant-proofs: $(MUTANT_DESIGN) $(MUTANT_REFERENCE_DIR)/reference.v
	@status=0; \
	for name in $(MUTANTS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name || status=1; \
	done; \
	for name in $(MUTANTS_QUALIFIED); do \
	  $(MAKE) --no-print-directory mutant-proof-qualified-$$name || status=1; \
	done; \
	echo "mutant proofs:"; \
	for name in $(MUTANTS); do \
	  head -1 $(MUTANT_DIR)/$$name/verdict.txt 2>/dev/null || echo "$$name: FAIL no verdict"; \
	done; \
	echo "mutant proofs at the outputs as the interface defines them:"; \
	for name in $(MUTANTS_QUALIFIED); do \
	  head -1 $(MUTANT_DIR)/qualified_$$name/verdict.txt 2>/dev/null || echo "$$name: FAIL no verdict"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL mutant-proofs: a proof has no definite verdict"; fi; \
	exit $$status

$(addprefix mutant-proof-,$(MUTANTS)): mutant-proof-%: $(MUTANT_DESIGN) $(MUTANT_REFERENCE_DIR)/reference.v
	$(call mutant_proof,$*,tests/mutants/$*.patch,)

# The failure case: a bit of an issue output stuck at 1 must end NOT EQUIVALENT
mutant-proofs-test: $(MUTANT_DESIGN) $(MUTANT_REFERENCE_DIR)/reference.v
	$(call mutant_proof,$(MUTANT_CASE),$(MUTANT_CASE_PATCH),not-equivalent)
	@echo "PASS mutant-proofs-test: $(MUTANT_CASE) ends NOT EQUIVALENT, as it must"

.PHONY: $(addprefix mutant-proof-,$(MUTANTS))

# Proofs under the wrapper of the outputs, and their failure case, which the
# wrapper must still show
QUALIFIED_PROOFS := $(addprefix mutant-proof-qualified-,$(MUTANTS_QUALIFIED)) mutant-proofs-qualified-test

$(QUALIFIED_PROOFS): PROOF_TOP = $(QUALIFIED_TOP)
$(QUALIFIED_PROOFS): PROOF_REFERENCE_DIR = $(MUTANT_QUALIFIED_REFERENCE_DIR)
$(QUALIFIED_PROOFS): PROOF_WRAPPER = $(QUALIFIED_WRAPPER)
$(QUALIFIED_PROOFS): PROOF_FOLDER = qualified_
$(QUALIFIED_PROOFS): PROOF_HINTS = .qualified

$(addprefix mutant-proof-qualified-,$(MUTANTS_QUALIFIED)): mutant-proof-qualified-%: \
    $(MUTANT_DESIGN) $(MUTANT_QUALIFIED_REFERENCE_DIR)/reference.v $(QUALIFIED_WRAPPER)
	$(call mutant_proof,$*,tests/mutants/$*.patch,)

mutant-proofs-qualified-test: $(MUTANT_DESIGN) $(MUTANT_QUALIFIED_REFERENCE_DIR)/reference.v $(QUALIFIED_WRAPPER)
	$(call mutant_proof,$(MUTANT_CASE),$(MUTANT_CASE_PATCH),not-equivalent)
	@echo "PASS mutant-proofs-qualified-test: $(MUTANT_CASE) ends NOT EQUIVALENT under the wrapper, as it must"

.PHONY: mutant-proofs-qualified-test $(addprefix mutant-proof-qualified-,$(MUTANTS_QUALIFIED))

# Replay of a mutant (after its proof) against the patched RTL: the same
# inputs, registers and memories from 0 in both, outputs compared cycle by
# cycle. It shows a NOT EQUIVALENT verdict from equal starts.
MUTANT_REPLAY_TB := tests/mutants/replay_tb.sv
MUTANT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mutant-replay-%:
	@test -d $(MUTANT_DIR)/$*/src || { echo "FAIL mutant-replay: run make mutant-proof-$* first"; exit 1; }
	$(SIMULATE) $(MUTANT_REPLAY_OPTIONS) $(MUTANT_CELL_MODELS) $(MUTANT_RTL) $(MUTANT_MODEL) \
	  $(MUTANT_REPLAY_TB) > $(MUTANT_DIR)/$*/replay_patched.log 2>&1
	$(SIMULATE) $(MUTANT_REPLAY_OPTIONS) $(MUTANT_CELL_MODELS) $(call mutant_rtl_files,$(MUTANT_DIR)/$*/src) \
	  $(MUTANT_REPLAY_TB) > $(MUTANT_DIR)/$*/replay_mutant.log 2>&1
	python3 scripts/compare_replay.py $(MUTANT_DIR)/$*/replay_patched.log $(MUTANT_DIR)/$*/replay_mutant.log \
	  | tee $(MUTANT_DIR)/$*/replay.txt
