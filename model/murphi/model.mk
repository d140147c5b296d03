# Murphi models of the replay rules

MURPHI_SOURCE := model/murphi/pipeline.m
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 2
MURPHI_TIMEOUT := 300

# Turn NAME=VALUE overrides into sed expressions on the constant section
murphi_sed = -e '' $(foreach o,$(1),-e 's/^  $(firstword $(subst =, ,$(o))):.*/  $(subst =,: ,$(o));/')

# Run one configuration: name, overrides, expected result
define murphi_template
.PHONY: murphi-$(1)
murphi-$(1):
	@command -v rumur > /dev/null || { echo "model $(1): FAIL, rumur is not installed (make model-install)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@echo "model $(1): generating the verifier"
	@sed $(call murphi_sed,$(2)) $(MURPHI_SOURCE) > $(MURPHI_BUILD)/$(1).m
	@rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection off \
	  -o $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, at most $(MURPHI_TIMEOUT) s"
	@log=$(MURPHI_BUILD)/$(1).log; status=0; \
	 timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $$$$log 2>&1 || status=$$$$?; \
	 explored=$$$$(grep -A2 'State Space Explored' $$$$log | tail -1 | sed 's/^[[:space:]]*//'); \
	 found=$$$$(grep -m1 -E 'Assertion failed|invariant ".*" failed|liveness property|not hit|undefined value' $$$$log \
	   | sed 's/^[[:space:]]*//'); \
	 if [ $$$$status -eq 124 ]; then \
	   echo "model $(1): FAIL, no verdict within $(MURPHI_TIMEOUT) s"; exit 1; \
	 elif [ "$(3)" = pass ] && [ $$$$status -eq 0 ] && grep -q 'No error found' $$$$log; then \
	   echo "model $(1): PASS, $$$$explored"; \
	 elif [ "$(3)" != pass ] && [ $$$$status -eq 1 ] && grep -qF '$(3)' $$$$log; then \
	   echo "model $(1): PASS, counterexample as expected ($$$$found), $$$$explored"; \
	 else \
	   echo "model $(1): FAIL, exit $$$$status, $$$${found:-no verdict}, see $$$$log"; exit 1; \
	 fi
endef

# Proposed rules: every property must hold
MURPHI_RUNS := safety safety-3 progress-faults progress-flush
$(eval $(call murphi_template,safety,,pass))
$(eval $(call murphi_template,safety-3,ENTRIES=3,pass))
$(eval $(call murphi_template,progress-faults,CHECK_PROGRESS=true FLUSHES=false,pass))
$(eval $(call murphi_template,progress-flush,CHECK_PROGRESS=true MAX_FAULTS=0,pass))

# Specification as written: each run must find its counterexample
MURPHI_LITERAL := flush-tag-reuse flush-tag-hold-4 rollback-input stored-double-flip
$(eval $(call murphi_template,flush-tag-reuse,FLUSH_TAG_HOLD=0 MAX_FAULTS=0,consumer issued before its producer))
$(eval $(call murphi_template,flush-tag-hold-4,FLUSH_TAG_HOLD=4 MAX_FAULTS=0,consumer issued before its producer))
$(eval $(call murphi_template,rollback-input,ROLLBACK_CLEARS_INPUT=false,micro-op left in the queue))
$(eval $(call murphi_template,stored-double-flip,STORED_INVERTS_TWICE=true FLUSHES=false,cover "rollback" not hit))

.PHONY: model model-literal model-install
.NOTPARALLEL: model model-literal
model: $(addprefix murphi-,$(MURPHI_RUNS))

model-literal: $(addprefix murphi-,$(MURPHI_LITERAL))

model-install:
	apt-get update
	apt-get install -y rumur
