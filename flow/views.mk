# Hand-off views

VIEWS_DIR      = $(BUILD)/views/$(FLOW_VARIANT)
VIEWS_WORK     = $(abspath $(VIEWS_DIR))/work
VIEWS_FINAL    = $(FLOW_RESULTS)/6_final.odb
VIEWS_THREADS ?= 4

# The flow's run target, with its own results and logs under the views
# folder, so that the layout's build folder is only read
VIEWS_RUN = $(FLOW_MAKE) WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS) \
  VIEWS_ODB=$(VIEWS_FINAL) run

# Liberty corners by file suffix
views_corner = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,$(error no corner for $(1))))

VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _ff.spef)

.PHONY: views model-check views-test

views: $(VIEWS)
	@echo "views of $(FLOW_VARIANT) in $(VIEWS_DIR):"
	@ls -l $(VIEWS)

$(VIEWS_FINAL):
	@echo "$@ is missing: the views need the final layout of $(FLOW_VARIANT) (make final)"
	@exit 1

# Copy a final file that the flow writes with the database, if it is not older
views_copy = if [ $(1) -ot $(VIEWS_FINAL) ]; then \
    echo "$(1) is older than $(VIEWS_FINAL)"; exit 1; fi; \
  mkdir -p $(@D); cp $(1) $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FINAL)
	$(call views_copy,$(FLOW_RESULTS)/6_final.gds)

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_FINAL)
	$(call views_copy,$(FLOW_RESULTS)/6_final.v)

# Abstract, with supply pins on both strap layers and a pin for every port
ABSTRACT_SUPPLY_LAYERS = M8 M9

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_FINAL) $(VIEWS_DIR)/$(TOP).v flow/abstract.tcl flow/check_abstract.tcl
	mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract ABSTRACT_LEF=$(abspath $@)
	tclsh flow/check_abstract.tcl $@ $(VIEWS_DIR)/$(TOP).v '$(ABSTRACT_SUPPLY_LAYERS)'

# Constraints of each mode, written by the timer with both corners loaded.
# The drivers lose their library, which is the slow corner's and missing
# from a session at the fast corner.
# The 900 MHz grade has functional constraints of its own
views_mode_sdc = constraints/$(1)$(if $(and $(filter func,$(1)),$(filter %_900 %_900_power %_900_fix,$(FLOW_VARIANT))),_900).sdc

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_FINAL) $(SDC_FILES) flow/mode_constraints.tcl
	mkdir -p $(@D)
	$(VIEWS_RUN) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/flow/mode_constraints.tcl RUN_LOG_NAME_STEM=mode_$* \
	  MODE_CONSTRAINTS=$(CURDIR)/$(call views_mode_sdc,$*) MODE_SDC=$(abspath $@)
	sed -i -E 's/^set_driving_cell -library [^ ]+ /set_driving_cell /' $@
	grep -q '^create_clock' $@

# The models' constraints: the functional mode without its drivers, so
# that no arc of a model can carry one
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'driving_cell' $@

# Timing model and parasitics of each corner, one corner loaded in each run
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_FINAL) $(VIEWS_WORK)/model_func.sdc flow/timing_model.tcl
	mkdir -p $(@D)
	$(VIEWS_RUN) CORNERS=$(call views_corner,$*) RUN_SCRIPT=$(CURDIR)/flow/timing_model.tcl \
	  RUN_LOG_NAME_STEM=timing_model_$* MODEL_SDC=$(VIEWS_WORK)/model_func.sdc MODEL_SDC_SOURCE=$(TOP)_func.sdc \
	  MODEL_NAME=$(TOP) MODEL_LIBRARY=$(TOP)_$* \
	  MODEL_LIB=$(abspath $(VIEWS_DIR)/$(TOP)_$*.lib) MODEL_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$*.spef)

# Model check: the slack of every port in the routed block and in a
# one-instance wrapper of its model, under the same constraints
MODEL_CHECK_LIMIT_PS ?= 5
MODEL_CHECK_TITLE = Model check of $(TOP), $(FLOW_VARIANT) revision, functional mode
VIEWS_SLACK = $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/port_slack.tcl SLACK_NETLIST=$(abspath $(VIEWS_DIR)/$(TOP).v)

$(VIEWS_WORK)/block_%.slack $(VIEWS_WORK)/check_%.sdc: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef \
    $(VIEWS_DIR)/$(TOP)_func.sdc flow/port_slack.tcl
	$(VIEWS_SLACK) CORNERS=$(call views_corner,$*) RUN_LOG_NAME_STEM=block_slack_$* SLACK_SIDE=block \
	  SLACK_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$*.spef) SLACK_SDC=$(abspath $(VIEWS_DIR)/$(TOP)_func.sdc) \
	  SLACK_CHECK_SDC=$(VIEWS_WORK)/check_$*.sdc SLACK_REPORT=$(VIEWS_WORK)/block_$*.slack

$(VIEWS_WORK)/model_%.slack: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_WORK)/check_%.sdc flow/port_slack.tcl
	$(VIEWS_SLACK) CORNERS=$(call views_corner,$*) RUN_LOG_NAME_STEM=model_slack_$* SLACK_SIDE=model \
	  SLACK_MODEL=$(abspath $(VIEWS_DIR)/$(TOP)_$*.lib) SLACK_LEF=$(abspath $(VIEWS_DIR)/$(TOP).lef) \
	  SLACK_CHECK_SDC=$(VIEWS_WORK)/check_$*.sdc SLACK_REPORT=$@

.SECONDARY: $(foreach corner,ss ff,$(VIEWS_WORK)/check_$(corner).sdc)

model-check: $(foreach corner,ss ff,$(VIEWS_WORK)/block_$(corner).slack $(VIEWS_WORK)/model_$(corner).slack) \
    flow/model_check.tcl
	tclsh flow/model_check.tcl -limit $(MODEL_CHECK_LIMIT_PS) -output $(VIEWS_DIR)/model_check.txt \
	  -title "$(MODEL_CHECK_TITLE)" \
	  $(foreach corner,ss ff,$(corner) $(VIEWS_WORK)/block_$(corner).slack $(VIEWS_WORK)/model_$(corner).slack)

# Failure cases. The abstract check must fail on a VDD pin whose M8
# shapes are moved to M7. The model check must fail on the slow model timed
# at the fast corner, on a slack table that lacks a port group and on one
# with a line it can't read. The slow model is judged at a limit far above
# the models' own error and far below the spread between corners, at which
# the fast model must pass.
MODEL_CASES = $(VIEWS_WORK)/cases
MODEL_CASE_LIMIT_PS ?= 50

views-test: $(VIEWS_WORK)/block_ff.slack $(VIEWS_WORK)/model_ff.slack $(VIEWS_WORK)/check_ff.sdc \
    $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP).lef flow/check_abstract.tcl flow/port_slack.tcl flow/model_check.tcl
	mkdir -p $(MODEL_CASES)
	awk '/^ *PIN VDD$$/ { pin = 1 } /^ *END VDD$$/ { pin = 0 } pin { sub(/LAYER M8 ;/, "LAYER M7 ;") } 1' \
	  $(VIEWS_DIR)/$(TOP).lef > $(MODEL_CASES)/no_m8_vdd.lef
	if tclsh flow/check_abstract.tcl $(MODEL_CASES)/no_m8_vdd.lef $(VIEWS_DIR)/$(TOP).v '$(ABSTRACT_SUPPLY_LAYERS)' \
	    > $(MODEL_CASES)/no_m8_vdd.log; then \
	  echo "abstract check passed a VDD pin with its M8 shapes on M7"; exit 1; fi
	grep 'FAIL POWER pin VDD has no shape on M8' $(MODEL_CASES)/no_m8_vdd.log
	echo "abstract check failed on the VDD pin with its M8 shapes on M7, as it must"
	tclsh flow/model_check.tcl -limit $(MODEL_CASE_LIMIT_PS) \
	  ff $(VIEWS_WORK)/block_ff.slack $(VIEWS_WORK)/model_ff.slack > $(MODEL_CASES)/ff_model.log \
	  || { echo "model check failed the fast model at $(MODEL_CASE_LIMIT_PS) ps"; exit 1; }
	$(VIEWS_SLACK) CORNERS=fast RUN_LOG_NAME_STEM=model_slack_ss_at_ff SLACK_SIDE=model \
	  SLACK_MODEL=$(abspath $(VIEWS_DIR)/$(TOP)_ss.lib) SLACK_LEF=$(abspath $(VIEWS_DIR)/$(TOP).lef) \
	  SLACK_CHECK_SDC=$(VIEWS_WORK)/check_ff.sdc SLACK_REPORT=$(MODEL_CASES)/ss_model_at_ff.slack
	if tclsh flow/model_check.tcl -limit $(MODEL_CASE_LIMIT_PS) \
	    ff $(VIEWS_WORK)/block_ff.slack $(MODEL_CASES)/ss_model_at_ff.slack > $(MODEL_CASES)/ss_model_at_ff.log; then \
	  echo "model check passed the slow model at the fast corner"; exit 1; fi
	grep -E 'FAIL worst difference .* over the limit' $(MODEL_CASES)/ss_model_at_ff.log
	echo "model check failed on the slow model at the fast corner, as it must"
	grep -v '^rob_' $(VIEWS_WORK)/block_ff.slack > $(MODEL_CASES)/no_rob.slack
	if tclsh flow/model_check.tcl -limit $(MODEL_CASE_LIMIT_PS) \
	    ff $(MODEL_CASES)/no_rob.slack $(MODEL_CASES)/no_rob.slack > $(MODEL_CASES)/no_rob.log; then \
	  echo "model check passed a table without the rob outputs"; exit 1; fi
	grep 'FAIL ff: no timed port in group rob' $(MODEL_CASES)/no_rob.log
	echo "model check failed on the missing rob group, as it must"
	sed '1s/$$/ slack/' $(VIEWS_WORK)/block_ff.slack > $(MODEL_CASES)/extra_field.slack
	if tclsh flow/model_check.tcl -limit $(MODEL_CASE_LIMIT_PS) \
	    ff $(MODEL_CASES)/extra_field.slack $(VIEWS_WORK)/block_ff.slack > $(MODEL_CASES)/extra_field.log; then \
	  echo "model check passed a line with an extra field"; exit 1; fi
	grep 'FAIL unparsed line 1 of' $(MODEL_CASES)/extra_field.log
	echo "model check failed on the line with an extra field, as it must"
