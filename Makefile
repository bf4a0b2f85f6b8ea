# Acquisition engine build

# Speed grade: the level acq (clk_core at 120 MHz) or acq140 (140 MHz). Both
# are built from the same RTL, each from its own design description into its
# own folder; the constraints take the grade's clk_core period from
# ACQ_CORE_PERIOD, and the flow settings take the grade from ACQ_LEVEL.
LEVEL ?= acq
LEVELS := acq acq140
ifeq ($(LEVEL),acq)
DESIGN_JSON := design.json
else ifeq ($(LEVEL),acq140)
DESIGN_JSON := design-acq140.json
else
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif
BUILD := build/$(LEVEL)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SDC := constraints/acq.sdc
NETLIST := $(BUILD)/synth/acq.v
STAGES := $(BUILD)/synth/stages
ACTIVITY := $(BUILD)/activity/workload.vcd
ROUTE_THREADS := 8

# The release is built from rtl/ and tb/ directly. A functional ECO, once
# eco/ holds a patch, is laid out on the routed database in $(BUILD) by the
# ECO stages, and the own checks, the hand-off views and sign-off then take
# its layout in $(ECO).
ECO := build/eco
ECO_PATCH := $(wildcard eco/rtl.patch)
ifeq ($(ECO_PATCH),)
OUT := $(BUILD)
OUT_NETLIST := $(NETLIST)
else
OUT := $(ECO)
OUT_NETLIST := $(ECO)/synth/acq.v
endif
FINAL := $(OUT)/final
OUT_REPORTS := $(OUT)/reports
OUT_LOGS := $(OUT)/logs
OUT_STAMPS := $(OUT)/stamps
OUT_ENV = FLOW_BUILD_DIR=$(OUT) DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(SDC) NETLIST=$(OUT_NETLIST)

include tools/tools.mk
include tools/equivalence.mk
include scripts/checks.mk

read_design = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1)))
DESIGN_TOP := $(call read_design,top)
DESIGN_FILES := $(call read_design,files)
ACQ_CORE_PERIOD := $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' $(DESIGN_JSON))
ifeq ($(ACQ_CORE_PERIOD),)
$(error no clk_core period in $(DESIGN_JSON))
endif
ACQ_LEVEL := $(LEVEL)
export ACQ_CORE_PERIOD ACQ_LEVEL DESIGN_JSON

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route gds final picture equivalence timing check-floorplan check-floorplan-bad ci-flow \
	versions clean-flow FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final/$(DESIGN_TOP).def
gds: $(FINAL)/$(DESIGN_TOP).gds
final: gds $(OUT_REPORTS)/layout.png
picture: $(OUT_REPORTS)/layout.png
equivalence: $(OUT)/equivalence/final.pass
timing: $(REPORTS)/timing.rpt
check-floorplan: $(REPORTS)/check_floorplan_detail_place.pass

# Synthesis through global placement and scan stitching, held to the
# constraints, the floorplan checked on the global placement, then the
# stitched netlist proved against the RTL.
ci-flow: $(REPORTS)/check_place_func.pass $(REPORTS)/check_place_shift.pass \
	$(REPORTS)/check_floorplan_scan_stitch.pass $(BUILD)/equivalence/scan_stitch.pass

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

# Content stamps
# Each stage depends on a hash of its inputs, which is rewritten only when
# that hash changes. build/ outlives checkouts, so file dates can't be trusted.
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk $(SDC)

INPUTS_activity = $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) \
	scripts/power/port_activity.sh scripts/power/acq_port_activity.sv
INPUTS_synth = $(DESIGN_JSON) $(DESIGN_FILES) $(SDC) $(ACTIVITY) tools/synth.tcl tools/tools.mk flow/settings.tcl
INPUTS_floorplan = $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_scan = $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
INPUTS_pdn = $(BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_place = $(BUILD)/pdn.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON)
INPUTS_scan_stitch = $(BUILD)/place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
INPUTS_repair = $(BUILD)/scan_stitch.odb flow/repair.tcl $(FLOW_COMMON)
INPUTS_detail_place = $(BUILD)/repair.odb flow/detail_place.tcl $(FLOW_COMMON)
INPUTS_cts = $(BUILD)/detail_place.odb flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON)
INPUTS_global_route = $(BUILD)/cts.odb flow/global_route.tcl flow/clock_report.tcl $(FLOW_COMMON)
INPUTS_detail_route = $(BUILD)/global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
INPUTS_route_repair = $(BUILD)/detail_route.odb flow/route_repair.tcl $(FLOW_COMMON)
INPUTS_finish = $(BUILD)/route_repair.odb flow/finish.tcl flow/clock_report.tcl flow/spare_report.tcl $(FLOW_COMMON)
INPUTS_gds = $(FINAL)/$(DESIGN_TOP).def flow/gds_merge.py flow/settings.tcl
INPUTS_picture = $(FINAL)/$(DESIGN_TOP).def flow/picture.tcl flow/settings.tcl
INPUTS_timing = $(BUILD)/detail_place.odb flow/timing.tcl $(FLOW_COMMON)
INPUTS_check_floorplan_detail_place = $(BUILD)/detail_place.def $(NETLIST) scripts/check_floorplan.tcl $(FLOW_COMMON)
INPUTS_check_floorplan_scan_stitch = $(BUILD)/scan_stitch.def $(NETLIST) scripts/check_floorplan.tcl $(FLOW_COMMON)
INPUTS_check_place_func = $(BUILD)/scan_stitch.odb scripts/check_place.tcl $(FLOW_COMMON)
INPUTS_check_place_shift = $(INPUTS_check_place_func)
INPUTS_equivalence_scan_stitch = $(BUILD)/scan_stitch.v $(NETLIST) $(DESIGN_JSON) $(DESIGN_FILES) tools/equivalence.sh tools/tools.mk flow/settings.tcl
INPUTS_equivalence_final = $(BUILD)/final/$(DESIGN_TOP).v $(BUILD)/scan_stitch.v tools/equivalence_netlists.sh tools/tools.mk \
	flow/settings.tcl

# The stamps of the release stages live in $(STAMPS), those of the ECO stages and
# of what is made from the layout that is handed off in $(OUT_STAMPS).
define hash_rule
$(1)/%.hash: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(INPUTS_$$*) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call hash_rule,$(STAMPS)))
ifneq ($(OUT),$(BUILD))
$(eval $(call hash_rule,$(OUT_STAMPS)))
endif

# Inputs that the build makes are also prerequisites of their hash
STAMPED := activity synth floorplan scan pdn place scan_stitch repair detail_place cts global_route detail_route route_repair finish \
	timing check_floorplan_detail_place check_floorplan_scan_stitch check_place_func check_place_shift \
	equivalence_scan_stitch equivalence_final
$(foreach stamp,$(STAMPED),$(eval $(STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))
OUT_STAMPED := gds picture
$(foreach stamp,$(OUT_STAMPED),$(eval $(OUT_STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))

# Port activity of the full-load bench run on the RTL, by which synthesis
# weighs power
$(ACTIVITY): $(STAMPS)/activity.hash
	@mkdir -p $(LOGS)
	scripts/power/port_activity.sh $@ $(BUILD)/activity > $(LOGS)/activity.log 2>&1 || { tail -5 $(LOGS)/activity.log; exit 1; }

# Synthesis
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS) $(@D)
	rm -rf $(STAGES)
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" SDC_FILE=$(SDC) NETLIST=$@ \
	REPORT_DIR=$(REPORTS) STAGE_DIR=$(STAGES) ACTIVITY=$(ACTIVITY) \
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(LOGS)/synth.log || true

# Layout stages
LAYOUT_ENV = FLOW_BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(SDC) NETLIST=$(NETLIST)

$(BUILD)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) $(RUN_LAYOUT) -log $(LOGS)/$*.log flow/$*.tcl > /dev/null || { tail -20 $(LOGS)/$*.log; exit 1; }

$(BUILD)/place.v $(BUILD)/place.def: $(BUILD)/place.odb ;
$(BUILD)/scan_stitch.v $(BUILD)/scan_stitch.def $(REPORTS)/scan_chains.rpt: $(BUILD)/scan_stitch.odb ;
$(BUILD)/detail_place.v $(BUILD)/detail_place.def: $(BUILD)/detail_place.odb ;

# Detailed routing is the one stage that takes more threads, and the repair
# on the routed layout routes again
$(BUILD)/detail_route.odb $(BUILD)/route_repair.odb: private THREADS = $(ROUTE_THREADS)

# Hand-off database, DEF and netlist, with the extracted timing and clock reports
$(BUILD)/final/$(DESIGN_TOP).odb: $(STAMPS)/finish.hash
	@mkdir -p $(LOGS) $(@D)
	$(LAYOUT_ENV) FINISH_STAGE=route_repair $(RUN_LAYOUT) -log $(LOGS)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(LOGS)/finish.log; exit 1; }
	@head -4 $(REPORTS)/final_timing.rpt

$(BUILD)/final/$(DESIGN_TOP).def $(BUILD)/final/$(DESIGN_TOP).v: $(BUILD)/final/$(DESIGN_TOP).odb ;

# GDS from the final DEF and the kit's layouts
kit_views = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | tclsh)

$(FINAL)/$(DESIGN_TOP).gds: $(OUT_STAMPS)/gds.hash
	@mkdir -p $(OUT_LOGS)
	klayout -zz -rd def_file=$(FINAL)/$(DESIGN_TOP).def -rd out_file=$@ \
	    -rd tech_file=$(call kit_views,$$layout_tech) \
	    -rd lef_files="$(call kit_views,$$tech_lef $$cell_lef $$sram_lefs)" \
	    -rd gds_files="$(call kit_views,$$cell_gds $$sram_gds)" \
	    -r flow/gds_merge.py > $(OUT_LOGS)/gds.log 2>&1 || { tail -20 $(OUT_LOGS)/gds.log; exit 1; }
	@tail -1 $(OUT_LOGS)/gds.log

# Reports and checks
$(OUT_REPORTS)/layout.png: $(OUT_STAMPS)/picture.hash
	@mkdir -p $(OUT_LOGS) $(OUT_REPORTS)
	FLOW_BUILD_DIR=$(OUT) DESIGN_TOP=$(DESIGN_TOP) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    -log $(OUT_LOGS)/picture.log flow/picture.tcl > /dev/null

# Endpoints of a routed layout under GAP_LIMIT at this grade's period, timed
# with the parasitics that the sign-off command extracted from that layout,
# one mode and corner a session, then sorted by unit and cause
GAP_DB ?= $(FINAL)/$(DESIGN_TOP).odb
GAP_SIGNOFF ?= build/signoff/$(LEVEL)
GAP_OUT ?= $(OUT)/gap
GAP_LIMIT ?= 0.1
.PHONY: gap-report
gap-report:
	@mkdir -p $(GAP_OUT)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    spef=$$(ls $(GAP_SIGNOFF)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
	    [ -n "$$spef" ] || { echo "FAIL gap-report: no $$corner parasitics in $(GAP_SIGNOFF)"; exit 1; }; \
	    SDC_FILE=$(SDC) GAP_DB=$(GAP_DB) GAP_SPEF=$$spef GAP_CORNER=$$corner GAP_MODE=$$mode GAP_SLACK_LIMIT=$(GAP_LIMIT) \
	        GAP_OUT=$(GAP_OUT)/$$mode.$$corner.tsv $(RUN_LAYOUT) -log $(GAP_OUT)/$$mode.$$corner.log flow/gap_report.tcl > /dev/null \
	        || { tail -5 $(GAP_OUT)/$$mode.$$corner.log; exit 1; }; \
	    grep "^gap_report:" $(GAP_OUT)/$$mode.$$corner.log; \
	done
	@python3 scripts/gap_table.py $(GAP_OUT)/*.tsv | tee $(GAP_OUT)/failing.txt
	@python3 scripts/gap_table.py --limit $(GAP_LIMIT) $(GAP_OUT)/*.tsv > $(GAP_OUT)/near.txt

# The floorplan document's picture of the units and the data flow
.PHONY: unit-picture
unit-picture: $(FINAL)/$(DESIGN_TOP).def
	klayout -zz -rd def_file=$< -rd lef_files="$(call kit_views,$$cell_lef $$sram_lefs)" \
	    -rd out_file=doc/placement.png -r flow/unit_picture.py

$(REPORTS)/timing.rpt: $(STAMPS)/timing.hash
	$(LAYOUT_ENV) $(RUN_LAYOUT) -log $(LOGS)/timing.log flow/timing.tcl > /dev/null
	@grep -E "^(worst|total)" $@

# The global placement is not legal yet, which the floorplan check allows for
$(REPORTS)/check_floorplan_%.pass: $(STAMPS)/check_floorplan_%.hash
	$(LAYOUT_ENV) CHECK_DEF=$(BUILD)/$*.def CHECK_PLACED=$(if $(filter place scan_stitch,$*),0,1) \
	    $(RUN_LAYOUT) -log $(LOGS)/check_floorplan_$*.log scripts/check_floorplan.tcl > /dev/null \
	    || { grep -E "^(FAIL|PASS)" $(LOGS)/check_floorplan_$*.log; exit 1; }
	@grep -E "^(FAIL|PASS)" $(LOGS)/check_floorplan_$*.log
	@touch $@

$(REPORTS)/check_place_%.pass: $(STAMPS)/check_place_%.hash
	$(LAYOUT_ENV) CHECK_STAGE=scan_stitch CHECK_MODE=$* $(RUN_LAYOUT) -log $(LOGS)/check_place_$*.log scripts/check_place.tcl > /dev/null \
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

# Equivalence of the stitched netlist with the RTL
$(BUILD)/equivalence/scan_stitch.pass: $(STAMPS)/equivalence_scan_stitch.hash
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" STAGE_DIR=$(STAGES) \
	$(PROVE_EQUIVALENT) $(BUILD)/equivalence/scan_stitch $(BUILD)/scan_stitch.v > $(LOGS)/equivalence_scan_stitch.log 2>&1 \
	    || { tail -20 $(LOGS)/equivalence_scan_stitch.log; exit 1; }
	@tail -3 $(LOGS)/equivalence_scan_stitch.log
	@touch $@

# Equivalence of the final netlist with the RTL, in two proofs
# Timing repair remaps gates in the lane multipliers, so the synthesis steps
# no longer describe their structure and a direct proof against the RTL stays
# undecided there. The stitched netlist still has that structure, so it is
# proved against the RTL, and the final netlist against it gate to gate.
$(BUILD)/equivalence/final.pass: $(BUILD)/equivalence/scan_stitch.pass $(STAMPS)/equivalence_final.hash
	DESIGN_TOP=$(DESIGN_TOP) $(PROVE_NETLISTS_EQUIVALENT) $(BUILD)/equivalence/final $(BUILD)/scan_stitch.v $(BUILD)/final/$(DESIGN_TOP).v \
	    > $(LOGS)/equivalence_final.log 2>&1 || { tail -20 $(LOGS)/equivalence_final.log; exit 1; }
	@tail -3 $(LOGS)/equivalence_final.log
	@touch $@

# The gate-to-gate proof must find a difference in a copy of the final
# netlist with one gate of a lane multiplier inverted
.PHONY: equivalence-bad
# Against the synthesized netlist of an ECO registers are matched freely, and
# a broken gate then leaves them without a relation, which the proof reports
# as no answer rather than as a difference. Either way it must not pass.
ifeq ($(ECO_PATCH),)
EQUIVALENCE_GOLDEN := $(BUILD)/scan_stitch.v
EQUIVALENCE_KIND := layout
EQUIVALENCE_BAD_STATUS := $(NOT_EQUIVALENT_STATUS)
else
EQUIVALENCE_GOLDEN := $(ECO)/synth/acq.v
EQUIVALENCE_KIND := synthesis
EQUIVALENCE_BAD_STATUS := $(NOT_EQUIVALENT_STATUS) $(NO_ANSWER_STATUS)
endif
equivalence-bad: $(FINAL)/$(DESIGN_TOP).v $(EQUIVALENCE_GOLDEN)
	@mkdir -p $(OUT)/equivalence/broken_netlist $(OUT_LOGS)
	python3 scripts/invert_gate.py $(FINAL)/$(DESIGN_TOP).v $(OUT)/equivalence/broken_netlist/acq.v
	@DESIGN_TOP=$(DESIGN_TOP) $(PROVE_NETLISTS_EQUIVALENT) $(OUT)/equivalence/broken $(EQUIVALENCE_GOLDEN) \
	    $(OUT)/equivalence/broken_netlist/acq.v $(EQUIVALENCE_KIND) > $(OUT_LOGS)/equivalence_broken.log 2>&1; \
	status=$$?; \
	case " $(EQUIVALENCE_BAD_STATUS) " in *" $$status "*) ;; *) \
	    tail -5 $(OUT_LOGS)/equivalence_broken.log; echo "FAIL equivalence-bad: exit $$status, not a difference found"; exit 1;; esac
	@echo "PASS equivalence-bad: the proof does not pass the netlist with an inverted gate"

# Functional ECO on the routed database
# The released RTL and testbench stay as they are. The patches in eco/ are
# applied to copies in $(ECO), which is synthesized again, and each ECO stage
# is a flow script on the database that the stage before it wrote. The ECO's
# new cells take names from ECO_NAME.
ECO_NAME ?= eco2
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_DESIGN := $(ECO)/design.json
ECO_NETLIST := $(ECO)/synth/acq.v
ECO_FILES = $(patsubst rtl/%,$(ECO)/rtl/%,$(DESIGN_FILES))
ECO_ENV = FLOW_BUILD_DIR=$(ECO) ECO_BUILD_DIR=$(ECO) DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(SDC) NETLIST=$(ECO_NETLIST)
ECO_START := $(BUILD)/final/$(DESIGN_TOP).odb
ECO_KIT_VIEWS = $(call kit_views,$$tech_lef $$cell_lef $$sram_lefs)

.PHONY: eco eco-sources
ifeq ($(ECO_PATCH),)
eco eco-sources:
	@echo "eco/ holds no patch, so there is no ECO to build"; exit 1
else
eco: $(ECO)/final/$(DESIGN_TOP).gds
eco-sources: $(ECO_DESIGN)
endif

INPUTS_eco_sources = $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard tb/*.sv tb/*.svh tb/run.sh tb/models/*.v) \
	$(wildcard eco/rtl.patch eco/tb.patch eco/bench_runs.txt) scripts/eco/design.py
INPUTS_eco_synth = $(ECO_DESIGN) $(SDC) $(ACTIVITY) tools/synth.tcl tools/tools.mk flow/settings.tcl
INPUTS_eco_cones = $(NETLIST) $(ECO_NETLIST) scripts/eco/cones.py flow/settings.tcl
INPUTS_eco_netlist = $(ECO_START) $(ECO)/cones.tcl flow/eco_netlist.tcl $(FLOW_COMMON)
INPUTS_eco_place = $(ECO)/eco_netlist.odb flow/eco_place.tcl $(FLOW_COMMON)
INPUTS_eco_scan = $(ECO)/eco_place.odb $(REPORTS)/scan_chains.rpt flow/eco_scan.tcl $(FLOW_COMMON)
INPUTS_eco_route = $(ECO)/eco_scan.odb flow/eco_route.tcl $(FLOW_COMMON)
INPUTS_eco_finish = $(ECO)/detail_route.odb flow/finish.tcl flow/clock_report.tcl flow/spare_report.tcl $(FLOW_COMMON)
ECO_STAMPED := eco_sources eco_synth eco_cones eco_netlist eco_place eco_scan eco_route eco_finish
$(eval $(call hash_rule,$(ECO_STAMPS)))
$(foreach stamp,$(ECO_STAMPED),$(eval $(ECO_STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))

# Patched copies, and the design description that points at them
$(ECO_DESIGN): $(ECO_STAMPS)/eco_sources.hash
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	ln -sfn $(abspath tests) $(ECO)/tests
	for patch in $(wildcard eco/rtl.patch eco/tb.patch); do \
	    patch -d $(ECO) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco/design.py $(DESIGN_JSON) $(ECO) $(if $(wildcard eco/bench_runs.txt),--runs eco/bench_runs.txt) > $@.new
	mv $@.new $@

# Synthesis of the patched RTL
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.hash
	@mkdir -p $(ECO_LOGS) $(ECO)/reports $(@D)
	rm -rf $(ECO)/synth/stages
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(ECO_FILES)" SDC_FILE=$(SDC) NETLIST=$@ \
	REPORT_DIR=$(ECO)/reports STAGE_DIR=$(ECO)/synth/stages ACTIVITY=$(ACTIVITY) \
	$(SYNTHESIZE) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }

# The netlist patch: registers whose fan-in changed, new registers, and the
# gates of their cones
$(ECO)/cones.tcl: $(ECO_STAMPS)/eco_cones.hash
	python3 scripts/eco/cones.py --released $(NETLIST) --patched $(ECO_NETLIST) --lef $(ECO_KIT_VIEWS) \
	    --liberty $(word 1,$(call kit_views,[dict get $$corners slow])) --prefix $(ECO_NAME)_ --out $@ \
	    --summary $(ECO)/reports/cones.txt > $(ECO_LOGS)/cones.log || { cat $(ECO_LOGS)/cones.log; exit 1; }

# Layout stages on the released database
$(ECO)/eco_netlist.odb: $(ECO_STAMPS)/eco_netlist.hash
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_CONES=$(ECO)/cones.tcl \
	    $(RUN_LAYOUT) -log $(ECO_LOGS)/eco_netlist.log flow/eco_netlist.tcl > /dev/null || { tail -20 $(ECO_LOGS)/eco_netlist.log; exit 1; }
	@grep "^eco_netlist:" $(ECO_LOGS)/eco_netlist.log

$(ECO)/eco_place.odb: $(ECO_STAMPS)/eco_place.hash
	$(ECO_ENV) $(RUN_LAYOUT) -log $(ECO_LOGS)/eco_place.log flow/eco_place.tcl > /dev/null || { tail -20 $(ECO_LOGS)/eco_place.log; exit 1; }
	@grep "^eco_place: [0-9]" $(ECO_LOGS)/eco_place.log

$(ECO)/eco_scan.odb: $(ECO_STAMPS)/eco_scan.hash
	$(ECO_ENV) ECO_START_CHAINS=$(REPORTS)/scan_chains.rpt \
	    $(RUN_LAYOUT) -log $(ECO_LOGS)/eco_scan.log flow/eco_scan.tcl > /dev/null || { tail -20 $(ECO_LOGS)/eco_scan.log; exit 1; }
	@grep "^eco_scan:" $(ECO_LOGS)/eco_scan.log

$(ECO)/reports/scan_chains.rpt: $(ECO)/eco_scan.odb ;

$(ECO)/detail_route.odb: private THREADS = $(ROUTE_THREADS)
$(ECO)/detail_route.odb: $(ECO_STAMPS)/eco_route.hash
	$(ECO_ENV) $(RUN_LAYOUT) -log $(ECO_LOGS)/eco_route.log flow/eco_route.tcl > /dev/null || { tail -20 $(ECO_LOGS)/eco_route.log; exit 1; }
	@grep "^eco_route:" $(ECO_LOGS)/eco_route.log

# The release's final stage writes the hand-off database, DEF and netlist
$(ECO)/final/$(DESIGN_TOP).odb: $(ECO_STAMPS)/eco_finish.hash
	@mkdir -p $(@D)
	$(ECO_ENV) FINISH_STAGE=detail_route $(RUN_LAYOUT) -log $(ECO_LOGS)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(ECO_LOGS)/finish.log; exit 1; }
	@head -4 $(ECO)/reports/final_timing.rpt

$(ECO)/final/$(DESIGN_TOP).def $(ECO)/final/$(DESIGN_TOP).v: $(ECO)/final/$(DESIGN_TOP).odb ;

# Equivalence of the ECO
# The patched RTL is proved equal to its synthesized netlist, guided by the
# synthesis steps, and the final netlist equal to that netlist. The final
# netlist keeps the released layout's remapped multipliers, which a proof against
# the RTL can leave undecided, while against the synthesized netlist every
# point is decided.
INPUTS_eco_equivalence_synth = $(ECO_NETLIST) $(ECO_DESIGN) tools/equivalence.sh tools/tools.mk flow/settings.tcl
INPUTS_eco_equivalence_final = $(ECO)/final/$(DESIGN_TOP).v $(ECO_NETLIST) tools/equivalence_netlists.sh tools/tools.mk \
	flow/settings.tcl
$(foreach stamp,eco_equivalence_synth eco_equivalence_final,$(eval $(ECO_STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))

$(ECO)/equivalence/synth.pass: $(ECO_STAMPS)/eco_equivalence_synth.hash
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(ECO_FILES)" STAGE_DIR=$(ECO)/synth/stages \
	$(PROVE_EQUIVALENT) $(ECO)/equivalence/synth $(ECO_NETLIST) > $(ECO_LOGS)/equivalence_synth.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/equivalence_synth.log; exit 1; }
	@tail -3 $(ECO_LOGS)/equivalence_synth.log
	@touch $@

$(ECO)/equivalence/final.pass: $(ECO)/equivalence/synth.pass $(ECO_STAMPS)/eco_equivalence_final.hash
	DESIGN_TOP=$(DESIGN_TOP) $(PROVE_NETLISTS_EQUIVALENT) $(ECO)/equivalence/final $(ECO_NETLIST) \
	    $(ECO)/final/$(DESIGN_TOP).v synthesis > $(ECO_LOGS)/equivalence_final.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/equivalence_final.log; exit 1; }
	@tail -3 $(ECO_LOGS)/equivalence_final.log
	@touch $@

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views
# Every view is built from the final layout into one folder, with a manifest
# of the run, the commit and each file's checksum. Parasitics are extracted
# once, and each corner's timing model is written in a session of its own.
HANDOFF := $(OUT)/handoff
HANDOFF_RUN ?= local build
VIEW_CORNERS := slow typical fast
SPEF := $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN_TOP).$(corner).spef)
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(DESIGN_TOP).,gds v sdc $(addsuffix .spef,$(VIEW_CORNERS)))
HANDOFF_FILES := $(HANDOFF_COPIES) $(addprefix $(HANDOFF)/$(DESIGN_TOP).,lef func.sdc shift.sdc \
	$(addsuffix .lib,$(VIEW_CORNERS))) $(HANDOFF)/power_report.txt

.PHONY: spef handoff
spef: $(SPEF)
handoff: $(HANDOFF)/MANIFEST

INPUTS_extract = $(FINAL)/$(DESIGN_TOP).odb flow/extract.tcl flow/settings.tcl tools/tools.mk
INPUTS_abstract = $(FINAL)/$(DESIGN_TOP).odb flow/abstract.tcl $(FLOW_COMMON)
VIEW_INPUTS = $(FINAL)/$(DESIGN_TOP).odb flow/views.tcl flow/settings.tcl $(SDC) tools/tools.mk
INPUTS_views_slow = $(VIEW_INPUTS) $(FINAL)/$(DESIGN_TOP).slow.spef
INPUTS_views_typical = $(VIEW_INPUTS) $(FINAL)/$(DESIGN_TOP).typical.spef
INPUTS_views_fast = $(VIEW_INPUTS) $(FINAL)/$(DESIGN_TOP).fast.spef
HANDOFF_STAMPED := extract abstract $(addprefix views_,$(VIEW_CORNERS))
$(foreach stamp,$(HANDOFF_STAMPED),$(eval $(OUT_STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))

$(FINAL)/$(DESIGN_TOP).typical.spef: $(OUT_STAMPS)/extract.hash
	@mkdir -p $(OUT_LOGS)
	$(OUT_ENV) $(RUN_LAYOUT) -log $(OUT_LOGS)/extract.log flow/extract.tcl > /dev/null || { tail -20 $(OUT_LOGS)/extract.log; exit 1; }

$(FINAL)/$(DESIGN_TOP).slow.spef $(FINAL)/$(DESIGN_TOP).fast.spef: $(FINAL)/$(DESIGN_TOP).typical.spef ;

# Delays of the final layout for gate-level simulation, one session a
# corner, with the mean clock arrivals that the port budgets start from
SDF_CORNERS := slow fast
SDF_FILES := $(foreach corner,$(SDF_CORNERS),$(FINAL)/$(DESIGN_TOP).$(corner).sdf)
INPUTS_sdf_slow = $(FINAL)/$(DESIGN_TOP).odb $(FINAL)/$(DESIGN_TOP).slow.spef flow/sdf.tcl flow/settings.tcl $(SDC) tools/tools.mk
INPUTS_sdf_fast = $(FINAL)/$(DESIGN_TOP).odb $(FINAL)/$(DESIGN_TOP).fast.spef flow/sdf.tcl flow/settings.tcl $(SDC) tools/tools.mk
$(foreach stamp,$(addprefix sdf_,$(SDF_CORNERS)),$(eval $(OUT_STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))

.PHONY: sdf
sdf: $(SDF_FILES)

$(FINAL)/$(DESIGN_TOP).%.sdf: $(OUT_STAMPS)/sdf_%.hash
	@mkdir -p $(OUT_LOGS)
	$(OUT_ENV) SDF_CORNER=$* $(RUN_LAYOUT) -log $(OUT_LOGS)/sdf_$*.log flow/sdf.tcl > /dev/null || { tail -20 $(OUT_LOGS)/sdf_$*.log; exit 1; }

$(FINAL)/$(DESIGN_TOP).%.arrivals: $(FINAL)/$(DESIGN_TOP).%.sdf ;

$(HANDOFF)/$(DESIGN_TOP).lef: $(OUT_STAMPS)/abstract.hash
	@mkdir -p $(OUT_LOGS)
	$(OUT_ENV) $(RUN_LAYOUT) -log $(OUT_LOGS)/abstract.log flow/abstract.tcl > /dev/null || { tail -20 $(OUT_LOGS)/abstract.log; exit 1; }

$(HANDOFF)/$(DESIGN_TOP).func.sdc $(HANDOFF)/$(DESIGN_TOP).shift.sdc: $(HANDOFF)/$(DESIGN_TOP).lef ;

$(HANDOFF)/$(DESIGN_TOP).%.lib: $(OUT_STAMPS)/views_%.hash
	@mkdir -p $(OUT_LOGS)
	$(OUT_ENV) VIEW_CORNER=$* $(RUN_LAYOUT) -log $(OUT_LOGS)/views_$*.log flow/views.tcl > /dev/null \
	    || { tail -20 $(OUT_LOGS)/views_$*.log; exit 1; }

# Copies are compared with their sources at every call, since file dates in
# build/ can't be trusted
$(HANDOFF)/$(DESIGN_TOP).sdc: $(SDC) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(filter-out %.sdc,$(HANDOFF_COPIES)): $(HANDOFF)/%: $(FINAL)/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# The power report is handed off only once its check has passed
$(HANDOFF)/power_report.txt: $(POWER_FINAL)/power.pass
	@mkdir -p $(@D)
	cp $(POWER_FINAL)/power_report.txt $@

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/manifest.py FORCE
	python3 flow/manifest.py --folder $(HANDOFF) --design $(DESIGN_TOP) --run "$(HANDOFF_RUN)" $(notdir $(HANDOFF_FILES))

# Read-back of the views
# A top with two copies of the block reads the abstract and every corner's
# Liberty, and its pins and port times are set against the final layout's.
READBACK := $(OUT)/readback
READBACK_BLOCK := $(foreach corner,$(VIEW_CORNERS),$(READBACK)/block_$(corner).txt)
READBACK_INPUTS = $(FINAL)/$(DESIGN_TOP).def flow/readback_block.tcl flow/port_timing.tcl flow/settings.tcl $(SDC) tools/tools.mk
INPUTS_readback_slow = $(READBACK_INPUTS) $(FINAL)/$(DESIGN_TOP).slow.spef
INPUTS_readback_typical = $(READBACK_INPUTS) $(FINAL)/$(DESIGN_TOP).typical.spef
INPUTS_readback_fast = $(READBACK_INPUTS) $(FINAL)/$(DESIGN_TOP).fast.spef
$(foreach stamp,$(addprefix readback_,$(VIEW_CORNERS)),$(eval $(OUT_STAMPS)/$(stamp).hash: $(filter build/%,$(INPUTS_$(stamp)))))

.PHONY: readback readback-bad

# The read-back reads the abstract and the timing models
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_TOP).,lef $(addsuffix .lib,$(VIEW_CORNERS)))

$(READBACK)/block_%.txt: $(OUT_STAMPS)/readback_%.hash
	@mkdir -p $(OUT_LOGS)
	$(OUT_ENV) VIEW_CORNER=$* $(RUN_LAYOUT) -log $(OUT_LOGS)/readback_block_$*.log flow/readback_block.tcl > /dev/null \
	    || { tail -20 $(OUT_LOGS)/readback_block_$*.log; exit 1; }

readback: $(HANDOFF_VIEWS) $(READBACK_BLOCK)
	@$(OUT_ENV) $(RUN_LAYOUT) -log $(OUT_LOGS)/readback.log flow/readback.tcl > /dev/null; \
	status=$$?; \
	grep -E "^(FAIL|PASS) readback" $(OUT_LOGS)/readback.log || echo "FAIL readback: no verdict (see $(OUT_LOGS)/readback.log)"; \
	exit $$status

# The read-back must fail on views with a pin moved and a setup time changed
readback-bad: $(HANDOFF_VIEWS) $(READBACK_BLOCK)
	tclsh tests/cases/readback_damage.tcl $(HANDOFF) $(OUT)/tests/readback_views
	@if $(OUT_ENV) READBACK_VIEWS=$(OUT)/tests/readback_views READBACK_OUT=$(OUT)/tests/readback \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/readback_bad.log flow/readback.tcl > /dev/null; then \
	    echo "the read-back passed damaged views"; exit 1; fi
	@grep -E "^FAIL" $(OUT_LOGS)/readback_bad.log

# Routing to the block's pins through the abstract
# A top with one copy of the block routes nets from its die edge to a few
# pins on each pin edge, with a net between neighbouring pins on each edge,
# and a second top takes every signal pin out.
PIN_ACCESS_TOPS := acq_pin_access acq_pin_access_full

.PHONY: pin-access pin-access-bad

pin-access: $(HANDOFF)/$(DESIGN_TOP).lef
	@mkdir -p $(OUT_LOGS)
	@status=0; \
	for top in $(PIN_ACCESS_TOPS); do \
	    FLOW_BUILD_DIR=$(OUT) PIN_ACCESS_TOP=$$top $(RUN_LAYOUT) -log $(OUT_LOGS)/pin_access_$$top.log \
	        flow/pin_access.tcl > /dev/null || status=1; \
	    grep -E "^(FAIL|PASS) pin-access" $(OUT_LOGS)/pin_access_$$top.log \
	        || echo "FAIL pin-access: $$top has no verdict (see $(OUT_LOGS)/pin_access_$$top.log)"; \
	done; \
	exit $$status

# The check must fail on an abstract with one pin moved inside the blockage
pin-access-bad: $(HANDOFF)/$(DESIGN_TOP).lef
	@mkdir -p $(OUT_LOGS)
	tclsh tests/cases/pin_access_damage.tcl $< $(OUT)/tests/pin_access_damaged.lef
	@if FLOW_BUILD_DIR=$(OUT) PIN_ACCESS_LEF=$(OUT)/tests/pin_access_damaged.lef PIN_ACCESS_OUT=$(OUT)/tests/pin_access \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/pin_access_bad.log flow/pin_access.tcl > /dev/null; then \
	    echo "the pin-access check passed a pin closed off by the blockage"; exit 1; fi
	@grep -E "^(FAIL|\[ERROR)" $(OUT_LOGS)/pin_access_bad.log
	@echo "PASS pin-access-bad: the route fails to reach clk_cfg inside the blockage"
