# Acquisition engine build

DESIGN_JSON ?= design.json
BUILD := build/acq
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SDC := constraints/acq.sdc
NETLIST := $(BUILD)/synth/acq.v
STAGES := $(BUILD)/synth/stages

include tools/tools.mk
include scripts/checks.mk

read_design = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1)))
DESIGN_TOP := $(call read_design,top)
DESIGN_FILES := $(call read_design,files)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place picture equivalence timing check-floorplan check-floorplan-bad ci-flow versions clean-flow FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/detail_place.odb
picture: $(REPORTS)/layout.png
equivalence: $(BUILD)/equivalence/detail_place.pass
timing: $(REPORTS)/timing.rpt
check-floorplan: $(REPORTS)/check_floorplan_detail_place.pass

# Synthesis through global placement, held to the constraints and the
# floorplan, then the placed netlist proved against the RTL
ci-flow: $(REPORTS)/check_place_func.pass $(REPORTS)/check_place_shift.pass $(REPORTS)/check_floorplan_place.pass \
	$(BUILD)/equivalence/place.pass

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

# Content stamps
# Each stage depends on a hash of its inputs, which is rewritten only when
# that hash changes. build/ outlives checkouts, so file dates can't be trusted.
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk $(SDC)

INPUTS_synth = $(DESIGN_JSON) $(DESIGN_FILES) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl
INPUTS_floorplan = $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_scan = $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
INPUTS_pdn = $(BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_place = $(BUILD)/pdn.odb flow/place.tcl $(FLOW_COMMON)
INPUTS_repair = $(BUILD)/place.odb flow/repair.tcl $(FLOW_COMMON)
INPUTS_detail_place = $(BUILD)/repair.odb flow/detail_place.tcl $(FLOW_COMMON)
INPUTS_picture = $(BUILD)/detail_place.def flow/picture.tcl flow/settings.tcl
INPUTS_timing = $(BUILD)/detail_place.odb flow/timing.tcl $(FLOW_COMMON)
INPUTS_check_floorplan_detail_place = $(BUILD)/detail_place.def $(NETLIST) scripts/check_floorplan.tcl $(FLOW_COMMON)
INPUTS_check_floorplan_place = $(BUILD)/place.def $(NETLIST) scripts/check_floorplan.tcl $(FLOW_COMMON)
INPUTS_check_place_func = $(BUILD)/place.odb scripts/check_place.tcl $(FLOW_COMMON)
INPUTS_check_place_shift = $(INPUTS_check_place_func)
INPUTS_equivalence_place = $(BUILD)/place.v $(NETLIST) $(DESIGN_JSON) $(DESIGN_FILES) tools/equivalence.sh tools/tools.mk flow/settings.tcl
INPUTS_equivalence_detail_place = $(BUILD)/detail_place.v $(NETLIST) $(DESIGN_JSON) $(DESIGN_FILES) tools/equivalence.sh tools/tools.mk flow/settings.tcl

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs that the build makes are also prerequisites of their hash
STAMPED := synth floorplan scan pdn place repair detail_place picture timing \
	check_floorplan_detail_place check_floorplan_place check_place_func check_place_shift \
	equivalence_place equivalence_detail_place
$(foreach stamp,$(STAMPED),$(eval $(STAMPS)/$(stamp).hash: $(filter $(BUILD)/%,$(INPUTS_$(stamp)))))

# Synthesis
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS) $(@D)
	rm -rf $(STAGES)
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" SDC_FILE=$(SDC) NETLIST=$@ \
	REPORT_DIR=$(REPORTS) STAGE_DIR=$(STAGES) \
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(LOGS)/synth.log || true

# Layout stages
LAYOUT_ENV = FLOW_BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(SDC) NETLIST=$(NETLIST)

$(BUILD)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) $(RUN_LAYOUT) -log $(LOGS)/$*.log flow/$*.tcl > /dev/null || { tail -20 $(LOGS)/$*.log; exit 1; }

$(BUILD)/place.v $(BUILD)/place.def: $(BUILD)/place.odb ;
$(BUILD)/detail_place.v $(BUILD)/detail_place.def: $(BUILD)/detail_place.odb ;

# Reports and checks
$(REPORTS)/layout.png: $(STAMPS)/picture.hash
	FLOW_BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    -log $(LOGS)/picture.log flow/picture.tcl > /dev/null

$(REPORTS)/timing.rpt: $(STAMPS)/timing.hash
	$(LAYOUT_ENV) $(RUN_LAYOUT) -log $(LOGS)/timing.log flow/timing.tcl > /dev/null
	@grep -E "^(worst|total)" $@

# The global placement is not legal yet, which the floorplan check allows for
$(REPORTS)/check_floorplan_%.pass: $(STAMPS)/check_floorplan_%.hash
	$(LAYOUT_ENV) CHECK_DEF=$(BUILD)/$*.def CHECK_PLACED=$(if $(filter place,$*),0,1) \
	    $(RUN_LAYOUT) -log $(LOGS)/check_floorplan_$*.log scripts/check_floorplan.tcl > /dev/null \
	    || { grep -E "^(FAIL|PASS)" $(LOGS)/check_floorplan_$*.log; exit 1; }
	@grep -E "^(FAIL|PASS)" $(LOGS)/check_floorplan_$*.log
	@touch $@

$(REPORTS)/check_place_%.pass: $(STAMPS)/check_place_%.hash
	$(LAYOUT_ENV) CHECK_STAGE=place CHECK_MODE=$* $(RUN_LAYOUT) -log $(LOGS)/check_place_$*.log scripts/check_place.tcl > /dev/null \
	    || { grep -E "^(FAIL|PASS)" $(LOGS)/check_place_$*.log; exit 1; }
	@grep -E "^(FAIL|PASS)" $(LOGS)/check_place_$*.log
	@touch $@

# The floorplan check must fail on a DEF with a cell moved into the keep-out
check-floorplan-bad: $(BUILD)/detail_place.def
	@mkdir -p $(BUILD)/tests
	CHECK_DEF=$< BAD_DEF=$(BUILD)/tests/keepout_intrusion.def \
	    $(RUN_LAYOUT) -log $(LOGS)/keepout_intrusion.log tests/cases/keepout_intrusion.tcl > /dev/null
	@if $(LAYOUT_ENV) CHECK_DEF=$(BUILD)/tests/keepout_intrusion.def CHECK_PLACED=1 \
	    $(RUN_LAYOUT) -log $(LOGS)/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	    echo "check_floorplan passed a cell inside the keep-out"; exit 1; fi
	@grep -E "^FAIL" $(LOGS)/check_floorplan_bad.log

# Equivalence of a placed netlist with the RTL
$(BUILD)/equivalence/%.pass: $(STAMPS)/equivalence_%.hash
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" STAGE_DIR=$(STAGES) \
	$(PROVE_EQUIVALENT) $(BUILD)/equivalence/$* $(BUILD)/$*.v > $(LOGS)/equivalence_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/equivalence_$*.log; exit 1; }
	@tail -3 $(LOGS)/equivalence_$*.log
	@touch $@

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh
