# Sign-off and the project's own checks

SCAN_CHAINS = $(OUT_REPORTS)/scan_chains.rpt
FOUR_STATE := tools/four_state.sh
SIGNOFF_JOBS ?= 8
# An ECO has a configuration of its own, with a [frozen] table and its goals
ECO_CONFIG ?= acq-$(ECO_NAME)
SIGNOFF_CONFIG := $(if $(ECO_PATCH),$(ECO_CONFIG),$(LEVEL))
SIGNOFF_RUN = signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(SIGNOFF_CONFIG)

.PHONY: signoff scan-flush scan-flush-bad four-state four-state-bad feed-points gated-flops check-floorplan-final check-spares \
	check-spares-bad power power-final power-breakdown

# Every check runs even after one has failed, and the target fails at the end
# if any did. The sign-off command prints its own verdict line. The checks of
# the RTL alone run with the 120 MHz grade, and the bench at four and five
# lanes with both, at each grade's period.
RTL_CHECKS := lane-range cfg-port fft-bench mutant-proofs
OWN_CHECKS := equivalence equivalence-bad $(if $(filter acq,$(LEVEL)),$(RTL_CHECKS)) bench-lanes feed-points scan-flush \
	four-state reset-domains reset-races gated-flops power-final release-targets release-targets-bad clock-domains check-floorplan-final check-spares readback pin-access

# Both grades side by side, each with its own build folder and log. The two
# sign-off runs take turns, since each one uses most of the machine.
.PHONY: signoff-level
signoff:
	@mkdir -p build
	@for level in $(LEVELS); do \
	    { $(MAKE) --no-print-directory LEVEL=$$level signoff-level > build/signoff-$$level.log 2>&1; \
	      echo $$? > build/signoff-$$level.status; } & \
	done; \
	wait
	@failed=""; \
	for level in $(LEVELS); do \
	    echo "== $$level (build/signoff-$$level.log)"; \
	    grep -E "^SIGNOFF |^(PASS|FAIL) signoff" build/signoff-$$level.log || echo "FAIL signoff: $$level has no verdict"; \
	    [ "$$(cat build/signoff-$$level.status 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff: failed:$$failed"; exit 1; fi; \
	echo "PASS signoff: both grades"

signoff-level: final
	@failed=""; \
	flock build/signoff.lock $(SIGNOFF_RUN) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff: $(LEVEL) failed:$$failed"; exit 1; fi; \
	echo "PASS signoff: $(LEVEL), the sign-off command, every own check and the hand-off views"

# Supply feed points of the final DEF against the configuration
feed-points:
	@mkdir -p $(OUT_REPORTS) $(OUT_LOGS)
	@FEED_DEF=$(FINAL)/acq.def FEED_OUT=$(OUT_REPORTS)/feed_points.toml FEED_CONFIG=signoff/acq-common.toml \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/feed_points.log scripts/feed_points.tcl > /dev/null; \
	status=$$?; \
	grep -E "^(FAIL|PASS) feed_points" $(OUT_LOGS)/feed_points.log || echo "FAIL feed_points: no verdict (see $(OUT_LOGS)/feed_points.log)"; \
	exit $$status

# Clock insertion delay and skew by clock-gate domain, on the final layout at
# the slow corner. CLOCK_DB and CLOCK_SPEF can name another layout, and
# CLOCK_NAMES a subset of the clocks. The final layout's parasitics are
# extracted again first when the layout has changed.
CLOCK_DB ?= $(FINAL)/$(DESIGN_TOP).odb
CLOCK_SPEF ?= $(FINAL)/$(DESIGN_TOP).slow.spef
.PHONY: clock-domains
clock-domains:
	@if [ "$(CLOCK_SPEF)" = "$(FINAL)/$(DESIGN_TOP).slow.spef" ]; then $(MAKE) --no-print-directory $(CLOCK_SPEF); fi
	@mkdir -p $(OUT_REPORTS) $(OUT_LOGS)
	@$(OUT_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(OUT_REPORTS)/clock_domains.rpt \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/clock_domains.log flow/clock_domains.tcl > /dev/null; \
	status=$$?; \
	grep -E "^(FAIL|PASS) clock_domains" $(OUT_LOGS)/clock_domains.log \
	    || { echo "FAIL clock_domains: no verdict (see $(OUT_LOGS)/clock_domains.log)"; status=1; }; \
	exit $$status

# Reset races of the register port on the final layout, a run for each of
# the slow and fast corners
RACE_CORNERS := slow fast
.PHONY: reset-races reset-races-bad
reset-races:
	@$(MAKE) --no-print-directory $(foreach corner,$(RACE_CORNERS),$(FINAL)/$(DESIGN_TOP).$(corner).spef)
	@mkdir -p $(OUT_LOGS)
	@status=0; \
	for corner in $(RACE_CORNERS); do \
	    $(OUT_ENV) RACE_CORNER=$$corner RACE_DB=$(FINAL)/$(DESIGN_TOP).odb RACE_SPEF=$(FINAL)/$(DESIGN_TOP).$$corner.spef \
	        $(RUN_LAYOUT) -log $(OUT_LOGS)/reset_races_$$corner.log flow/reset_races.tcl > /dev/null || status=1; \
	    grep -E "^race " $(OUT_LOGS)/reset_races_$$corner.log; \
	    grep -E "^(FAIL|PASS) reset_races" $(OUT_LOGS)/reset_races_$$corner.log \
	        || { echo "FAIL reset_races $$corner: no verdict (see $(OUT_LOGS)/reset_races_$$corner.log)"; status=1; }; \
	    grep -q "^PASS reset_races" $(OUT_LOGS)/reset_races_$$corner.log || status=1; \
	done; \
	exit $$status

# The check must fail on a race whose level the reset reaches late
reset-races-bad:
	@mkdir -p $(OUT_LOGS)
	@$(OUT_ENV) RACE_CORNER=fast RACE_DB=$(FINAL)/$(DESIGN_TOP).odb RACE_SPEF=$(FINAL)/$(DESIGN_TOP).fast.spef \
	    RACE_LIST=tests/cases/reset_race_late.tcl \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/reset_races_bad.log flow/reset_races.tcl > /dev/null; \
	grep -E "^race " $(OUT_LOGS)/reset_races_bad.log; \
	if grep -q "^FAIL reset_races fast: 1 of" $(OUT_LOGS)/reset_races_bad.log; then \
	    echo "PASS reset-races-bad: the check fails on a level that the reset reaches late"; \
	else \
	    echo "FAIL reset-races-bad: the check did not fail on tests/cases/reset_race_late.tcl"; exit 1; \
	fi

# Scan shift through every chain of the final netlist
scan-flush:
	@python3 scripts/scan/flush.py $(FINAL)/acq.v $(SCAN_CHAINS) $(OUT)/scan_flush/final

# The flush must fail on a copy with one chain a flop short
scan-flush-bad:
	@mkdir -p $(OUT)/scan_flush/broken
	python3 scripts/scan/break_chain.py $(FINAL)/acq.v $(OUT)/scan_flush/broken/acq.v
	@if python3 scripts/scan/flush.py $(OUT)/scan_flush/broken/acq.v $(SCAN_CHAINS) $(OUT)/scan_flush/broken; then \
	    echo "the scan flush passed a broken chain"; exit 1; fi
	@echo "the scan flush fails on a broken chain, as it must"

# No control output unknown after reset, on the RTL and the final netlist
OUT_DESIGN_JSON := $(if $(ECO_PATCH),$(ECO)/design.json,$(DESIGN_JSON))
four-state: $(OUT_DESIGN_JSON)
	@status=0; \
	DESIGN_JSON=$(OUT_DESIGN_JSON) $(FOUR_STATE) $(OUT)/four_state/rtl || status=1; \
	$(FOUR_STATE) $(OUT)/four_state/final $(FINAL)/acq.v || status=1; \
	exit $$status

# The four-state run must fail on a copy whose report-valid flop has its
# reset pin cut
four-state-bad:
	@mkdir -p $(OUT)/four_state/cut
	perl -0pe 's/(\\u_report_queue\.rpt_valid\S*\s*\([^;]*?)\.RESET_B\([^)]*\)/$$1.RESET_B()/s' \
	    $(FINAL)/acq.v > $(OUT)/four_state/cut/acq.v
	@if cmp -s $(FINAL)/acq.v $(OUT)/four_state/cut/acq.v; then echo "no reset pin was cut"; exit 1; fi
	@if $(FOUR_STATE) $(OUT)/four_state/cut $(OUT)/four_state/cut/acq.v; then \
	    echo "the four-state run passed a flop without reset"; exit 1; fi
	@echo "the four-state run fails on a flop without reset, as it must"

# Reset-domain crossings
# Every path between registers of different resets must match an entry of
# the list. The synthesized netlist is always checked, and the stitched and
# final netlists whenever they have been built.
RDC_LIST := scripts/rdc/crossings.toml
RDC_CHECK = python3 scripts/rdc/rdc.py $(addprefix --liberty ,$(call kit_views,[dict get $$corners slow]))
RDC_LAYOUT_NETLISTS = $(if $(ECO_PATCH),,$(wildcard $(BUILD)/scan_stitch.v)) $(wildcard $(FINAL)/$(DESIGN_TOP).v)

.PHONY: reset-domains reset-domains-bad
reset-domains: $(OUT_NETLIST)
	@mkdir -p $(OUT)/rdc
	@status=0; \
	for netlist in $(OUT_NETLIST) $(RDC_LAYOUT_NETLISTS); do \
	    case $$netlist in */synth/*) label=synth;; */final/*) label=final;; *) label=$$(basename $$netlist .v);; esac; \
	    $(RDC_CHECK) --crossings $(RDC_LIST) --netlist $$netlist --label $$label --report $(OUT)/rdc/$$label.txt || status=1; \
	done; \
	[ -f $(FINAL)/$(DESIGN_TOP).v ] || echo "reset-domains: no final netlist yet, so only the netlists above were checked"; \
	exit $$status

# The check must fail on the synthesized copy of an RTL patch that lets the
# raw acknowledge level reach the request level, naming that one crossing,
# on the list with an entry that matches nothing, and on the stitched netlist
# with a spare's output read
RDC_BAD := $(BUILD)/rdc-bad
RDC_BAD_PATCH := tests/cases/rdc_unlisted_crossing.patch
RDC_BAD_SUMMARY := FAIL reset-domains unlisted-crossing: 1 unlisted crossings (first: core u_cfg_port.ack_level -> cfg u_cfg_port.request_level D); see
RDC_STALE_ENTRY := tests/cases/rdc_stale_entry.toml
RDC_STALE_SUMMARY := FAIL reset-domains stale-entry: 1 entries match no crossing (first: u_cfg_port.cfg_ack -> u_cfg_port.u_request_sync.sync_stage1); see
RDC_SPARE_SUMMARY := FAIL reset-domains spare-load: 1 errors (first: spare_00_sdfrbpq0: spare drives spare_00_q)

reset-domains-bad: $(NETLIST) $(BUILD)/scan_stitch.v
	@rm -rf $(RDC_BAD)
	@mkdir -p $(RDC_BAD)/synth
	@cp -r rtl $(RDC_BAD)/
	patch -d $(RDC_BAD) -p1 --quiet --no-backup-if-mismatch < $(RDC_BAD_PATCH)
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(patsubst rtl/%,$(RDC_BAD)/rtl/%,$(DESIGN_FILES))" SDC_FILE=$(SDC) \
	NETLIST=$(RDC_BAD)/synth/acq.v REPORT_DIR=$(RDC_BAD)/reports STAGE_DIR=$(RDC_BAD)/synth/stages ACTIVITY=$(ACTIVITY) \
	$(SYNTHESIZE) > $(RDC_BAD)/synth.log 2>&1 || { tail -20 $(RDC_BAD)/synth.log; exit 1; }
	@$(RDC_CHECK) --crossings $(RDC_LIST) --netlist $(RDC_BAD)/synth/acq.v --label unlisted-crossing \
	    --report $(RDC_BAD)/unlisted_crossing.txt > $(RDC_BAD)/unlisted_crossing.out; \
	status=$$?; cat $(RDC_BAD)/unlisted_crossing.out; \
	if [ $$status -eq 0 ]; then echo "FAIL reset-domains-bad: the check passed an unlisted crossing"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF "$(RDC_BAD_SUMMARY)" $(RDC_BAD)/unlisted_crossing.out; then \
	    echo "FAIL reset-domains-bad: the check failed on the patched netlist for another reason"; exit 1; fi
	@cat $(RDC_LIST) $(RDC_STALE_ENTRY) > $(RDC_BAD)/stale_entry.toml
	@$(RDC_CHECK) --crossings $(RDC_BAD)/stale_entry.toml --netlist $(NETLIST) --label stale-entry \
	    --report $(RDC_BAD)/stale_entry.txt > $(RDC_BAD)/stale_entry.out; \
	status=$$?; cat $(RDC_BAD)/stale_entry.out; \
	if [ $$status -eq 0 ]; then echo "FAIL reset-domains-bad: the check passed an entry that matches nothing"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF "$(RDC_STALE_SUMMARY)" $(RDC_BAD)/stale_entry.out; then \
	    echo "FAIL reset-domains-bad: the check failed on the stale entry for another reason"; exit 1; fi
	@python3 tests/cases/rdc_spare_load.py $(BUILD)/scan_stitch.v $(RDC_BAD)/spare_load.v
	@$(RDC_CHECK) --crossings $(RDC_LIST) --netlist $(RDC_BAD)/spare_load.v --label spare-load \
	    --report $(RDC_BAD)/spare_load.txt > $(RDC_BAD)/spare_load.out; \
	status=$$?; cat $(RDC_BAD)/spare_load.out; \
	if [ $$status -eq 0 ]; then echo "FAIL reset-domains-bad: the check passed a spare whose output is read"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF "$(RDC_SPARE_SUMMARY)" $(RDC_BAD)/spare_load.out; then \
	    echo "FAIL reset-domains-bad: the check failed on the spare load for another reason"; exit 1; fi
	@echo "PASS reset-domains-bad: the check fails on an unlisted crossing, on an entry that matches nothing and on a spare whose output is read"

# Share of flops behind clock gates in the final netlist
gated-flops:
	@python3 scripts/gated_flops.py $(FINAL)/acq.v

# Floorplan and scan targets on the final DEF
check-floorplan-final:
	@mkdir -p $(OUT_LOGS)
	@$(OUT_ENV) CHECK_DEF=$(FINAL)/acq.def CHECK_PLACED=1 \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl > /dev/null; \
	status=$$?; \
	grep -E "^(FAIL|PASS)" $(OUT_LOGS)/check_floorplan_final.log || echo "FAIL floorplan check: no verdict"; \
	exit $$status

# Spare cells of the final DEF: the mix, ties, closed areas, chains and the
# distance from every register to its nearest cluster
check-spares:
	@mkdir -p $(OUT_LOGS)
	@CHECK_DEF=$(FINAL)/acq.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/check_spares.log scripts/check_spares.tcl > /dev/null; \
	status=$$?; \
	grep -E "^(FAIL|PASS)" $(OUT_LOGS)/check_spares.log || { echo "FAIL spares: no verdict (see $(OUT_LOGS)/check_spares.log)"; status=1; }; \
	exit $$status

# The spare check must fail on a copy with a spare in the keep-out, an input
# cut from its tie and an output on a port's net
check-spares-bad:
	@mkdir -p $(OUT)/tests $(OUT_LOGS)
	CHECK_DEF=$(FINAL)/acq.def BAD_DEF=$(OUT)/tests/spare_damage.def \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/spare_damage.log tests/cases/spare_damage.tcl > /dev/null
	@if CHECK_DEF=$(OUT)/tests/spare_damage.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/check_spares_bad.log scripts/check_spares.tcl > /dev/null; then \
	    echo "FAIL check-spares-bad: the spare check passed a damaged copy"; exit 1; fi
	@grep -E "^FAIL" $(OUT_LOGS)/check_spares_bad.log
	@n=$$(grep -cE "^FAIL spare_(regions|ties|outputs):" $(OUT_LOGS)/check_spares_bad.log); \
	if [ "$$n" -ne 3 ]; then echo "FAIL check-spares-bad: $$n of the three damages found"; exit 1; fi
	@echo "PASS check-spares-bad: the spare check finds every damage"

# The constraint check must still see a functional flop without a clock
# among the spare flops, whose clocks are tied low on purpose
.PHONY: check-place-bad
check-place-bad: $(BUILD)/scan_stitch.odb
	@mkdir -p $(OUT)/tests/check_place $(OUT_LOGS)
	$(LAYOUT_ENV) BAD_DIR=$(OUT)/tests/check_place $(RUN_LAYOUT) -log $(OUT_LOGS)/unclocked_flop.log \
	    tests/cases/unclocked_flop.tcl > /dev/null
	@if FLOW_BUILD_DIR=$(OUT)/tests/check_place DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(SDC) CHECK_STAGE=scan_stitch CHECK_MODE=func \
	    $(RUN_LAYOUT) -log $(OUT_LOGS)/check_place_bad.log scripts/check_place.tcl > /dev/null; then \
	    echo "FAIL check-place-bad: the constraint check passed a flop without a clock"; exit 1; fi
	@grep -E "^FAIL" $(OUT_LOGS)/check_place_bad.log
	@grep -qE "^FAIL constrained \(func\): .*unclocked register/latch pins" $(OUT_LOGS)/check_place_bad.log \
	    || { echo "FAIL check-place-bad: the check failed, but not on the unclocked flop"; exit 1; }
	@echo "PASS check-place-bad: the constraint check finds a functional flop without a clock beside the spares"

# Power at idle and partial load against full load, from the testbench runs,
# judged at the slow corner. The placed netlist has parasitics estimated from
# placement.
power: $(BUILD)/detail_place.v $(BUILD)/detail_place.def
	scripts/power/run_power.py --netlist $(BUILD)/detail_place.v --layout $(BUILD)/detail_place.def \
	    --design $(DESIGN_JSON) --build $(BUILD)/power --threads $(THREADS)

# The same after a later stage, such as the clock tree, to judge a change
# before routing (make power-stage STAGE=cts)
STAGE ?= cts
.PHONY: power-stage
power-stage: $(BUILD)/$(STAGE).odb
	$(LAYOUT_ENV) EXPORT_STAGE=$(STAGE) $(RUN_LAYOUT) -log $(LOGS)/export_$(STAGE).log flow/export_stage.tcl > /dev/null \
	    || { tail -20 $(LOGS)/export_$(STAGE).log; exit 1; }
	scripts/power/run_power.py --netlist $(BUILD)/views/$(STAGE).v --layout $(BUILD)/views/$(STAGE).def \
	    --design $(DESIGN_JSON) --build $(BUILD)/power-$(STAGE) --threads $(THREADS)

# The same on the final netlist and layout, with extracted parasitics. It
# also writes the readable report of the three loads for the hand-off, and
# runs again only when one of its inputs has changed.
POWER_FINAL := $(OUT)/power-final
INPUTS_power_final = $(FINAL)/acq.v $(FINAL)/acq.def $(FINAL)/acq.slow.spef $(FINAL)/acq.typical.spef \
	$(wildcard scripts/power/*.py scripts/power/*.tcl scripts/power/*.sv scripts/power/*.vlt) \
	$(wildcard tb/*.sv tb/*.svh tb/models/*.v tests/cases/vectors/*) $(DESIGN_JSON) flow/settings.tcl constraints/acq.sdc
$(OUT_STAMPS)/power_final.hash: $(filter build/%,$(INPUTS_power_final))

power-final: $(POWER_FINAL)/power.pass
	@grep -E "^(PASS|FAIL)" $(POWER_FINAL)/power.rpt

$(POWER_FINAL)/power.pass: $(OUT_STAMPS)/power_final.hash
	@rm -f $@
	scripts/power/run_power.py --netlist $(FINAL)/acq.v --layout $(FINAL)/acq.def \
	    --spef slow=$(FINAL)/acq.slow.spef --spef typical=$(FINAL)/acq.typical.spef \
	    --design $(DESIGN_JSON) --build $(POWER_FINAL) --threads $(THREADS)
	@touch $@

# The release's own power targets on the same report. A target that three
# attempts missed passes only while signoff/pending lists it with its figure.
# The release's own targets, on the power report and the figures of the
# sign-off run. The check must fail on figures that miss them.
SIGNOFF_FIGURES = build/signoff/$(SIGNOFF_CONFIG)/report.json
.PHONY: release-targets release-targets-bad
release-targets: $(POWER_FINAL)/power.pass
	@scripts/power/release_targets.py $(POWER_FINAL)/power.rpt --grade $(LEVEL) --signoff $(SIGNOFF_FIGURES)

release-targets-bad: $(POWER_FINAL)/power.pass
	@if scripts/power/release_targets.py $(POWER_FINAL)/power.rpt --grade $(LEVEL) --signoff tests/cases/release_targets_missed.json; then \
	    echo "FAIL release-targets-bad: the check passed figures that miss the targets"; exit 1; \
	else \
	    echo "PASS release-targets-bad: the check fails on figures that miss the targets"; \
	fi

# Power of every load by unit, kind and clock-gate domain, and the register
# activity of each bench run, from the activity and instance power that
# power-final wrote. It simulates nothing, so run power-final first.
power-breakdown:
	@scripts/power/breakdown.py --design $(DESIGN_JSON) --power $(POWER_FINAL) --netlist $(FINAL)/acq.v --out $(POWER_FINAL)/breakdown.txt

# The README's layout picture, a reduced copy of the final layout picture
.PHONY: doc-picture
doc-picture:
	convert $(OUT_REPORTS)/layout.png -resize 520x -colors 48 PNG8:doc/layout.png

# Register port alone: random accesses and resets of both clocks, every
# register file access checked against the host's own, then core resets swept
# over the acknowledge's trip, from 5 to 50 MHz
CFG_PORT_MHZ := 5 20 50
CFG_PORT_FAULT_MHZ := 5 20
RELEASE_1.0_PORT := tests/cases/cfg_port_release_1.0.patch

.PHONY: cfg-port cfg-port-1.0-fails cfg-port-bad
cfg-port:
	@status=0; \
	for mhz in $(CFG_PORT_MHZ); do \
	    scripts/cfg_port/run.sh rtl/acq_cfg_port.sv $(BUILD)/cfg_port/good $$mhz || status=1; \
	done; \
	exit $$status

# A copy of the port of release 1.0, which needs clk_cfg at 30 MHz or faster
$(BUILD)/release-1.0/rtl/acq_cfg_port.sv: rtl/acq_cfg_port.sv $(RELEASE_1.0_PORT)
	@rm -rf $(BUILD)/release-1.0/rtl
	@mkdir -p $(BUILD)/release-1.0
	@cp -r rtl $(BUILD)/release-1.0/
	patch -d $(BUILD)/release-1.0 -p1 --quiet --no-backup-if-mismatch < $(RELEASE_1.0_PORT)

# Release 1.0's port below 30 MHz must fail, in the random part and in the
# sweep, because a core access is made again after its cfg_ack
cfg-port-1.0-fails: $(BUILD)/release-1.0/rtl/acq_cfg_port.sv
	@mkdir -p $(BUILD)/cfg_port/slow
	@status=0; \
	for mhz in $(CFG_PORT_FAULT_MHZ); do \
	    result=$(BUILD)/cfg_port/slow/result_$${mhz}MHz.txt; \
	    if scripts/cfg_port/run.sh $< $(BUILD)/cfg_port/slow $$mhz > $$result; then \
	        echo "FAIL cfg-port-1.0-fails: release 1.0's port passes at $$mhz MHz"; status=1; \
	    elif ! grep -q "after cfg_ack rose for it" $$result || ! grep -Eq "^cfg_port: sweep .* [1-9][0-9]* failed$$" $$result; then \
	        tail -5 $$result; echo "FAIL cfg-port-1.0-fails: release 1.0's port fails at $$mhz MHz for another reason"; status=1; \
	    else \
	        grep -m 2 "after cfg_ack rose for it" $$result | sed "s/^/$$mhz MHz: /"; grep "^cfg_port: sweep" $$result | sed "s/^/$$mhz MHz: /"; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS cfg-port-1.0-fails: release 1.0's port makes accesses again after cfg_ack at each of $(CFG_PORT_FAULT_MHZ) MHz"; \
	exit $$status

# The same bench must fail on a copy of the port whose holding registers
# take the cfg reset
cfg-port-bad:
	@mkdir -p $(BUILD)/cfg_port/bad
	@python3 scripts/cfg_port/reset_holding.py rtl/acq_cfg_port.sv $(BUILD)/cfg_port/bad/acq_cfg_port.sv
	@if scripts/cfg_port/run.sh $(BUILD)/cfg_port/bad/acq_cfg_port.sv $(BUILD)/cfg_port/bad 50 > $(BUILD)/cfg_port/bad/result.txt; then \
	    echo "FAIL cfg-port-bad: the port bench passed holding registers that take the cfg reset"; exit 1; fi
	@if ! grep -q "holding registers change" $(BUILD)/cfg_port/bad/result.txt; then \
	    tail -5 $(BUILD)/cfg_port/bad/result.txt; echo "FAIL cfg-port-bad: the port bench failed for another reason"; exit 1; fi
	@echo "PASS cfg-port-bad: the port bench fails on holding registers that take the cfg reset"

# FFT alone: random and full-scale blocks under sets held, changed at every
# position and cut by resets, every computed bin against the reference model
# and every computed flag against its block's set
FFT_WRONG_PRUNING := tests/cases/fft_wrong_pruning.patch

.PHONY: fft-bench fft-bench-bad
fft-bench:
	@tests/fft/run.sh rtl/acq_fft.sv $(BUILD)/fft_bench/good

# The same bench must fail on a copy of the FFT that prunes element 0 of stage
# B by the previous block's set
fft-bench-bad:
	@rm -rf $(BUILD)/fft_bench/bad/rtl
	@mkdir -p $(BUILD)/fft_bench/bad
	@cp -r rtl $(BUILD)/fft_bench/bad/
	patch -d $(BUILD)/fft_bench/bad -p1 --quiet --no-backup-if-mismatch < $(FFT_WRONG_PRUNING)
	@if tests/fft/run.sh $(BUILD)/fft_bench/bad/rtl/acq_fft.sv $(BUILD)/fft_bench/bad > $(BUILD)/fft_bench/bad/result.txt; then \
	    echo "FAIL fft-bench-bad: the FFT bench passed a copy that prunes a bin of the set"; exit 1; fi
	@if ! grep -Eq "bin mismatch|missing computed bin" $(BUILD)/fft_bench/bad/result.txt; then \
	    tail -5 $(BUILD)/fft_bench/bad/result.txt; echo "FAIL fft-bench-bad: the FFT bench failed for another reason"; exit 1; fi
	@grep -m 2 -E "bin mismatch|missing computed bin" $(BUILD)/fft_bench/bad/result.txt
	@echo "PASS fft-bench-bad: the FFT bench fails on a copy that prunes a bin of the set"

# Unique-word start positions at the ends of the rate range, on the reference
# model
.PHONY: lane-range lane-range-bad
lane-range:
	python3 model/lane_range.py

# The same check must fail on a copy of the model with the old rate clamp of
# 1.0 to 2.0 and the step saturated at 1.0
lane-range-bad:
	@mkdir -p $(BUILD)/lane_range
	@sed -e 's/^CORRECTION = 0x1000$$/CORRECTION = 0x7FFF/' -e 's/^RATE_MIN = ONE + CORRECTION$$/RATE_MIN = ONE/' \
	    -e 's/^RATE_MAX = 0x18000$$/RATE_MAX = 2 * ONE/' \
	    -e 's/pos = pos + nominal + corr - ONE/pos = pos + max(ONE, nominal + corr) - ONE/' \
	    model/acq_model.py > $(BUILD)/lane_range/old_rules.py
	@if cmp -s model/acq_model.py $(BUILD)/lane_range/old_rules.py; then \
	    echo "FAIL lane-range-bad: the model copy was not changed"; exit 1; fi
	@if python3 model/lane_range.py --model $(BUILD)/lane_range/old_rules.py; then \
	    echo "FAIL lane-range-bad: the check passed the old rate rules"; exit 1; fi
	@echo "PASS lane-range-bad: the check fails on the old rate rules"

# Bench runs at four and five lanes, each lane count in a build folder of its
# own. An ECO runs its patched bench on its patched RTL.
BENCH_RUNS := workload partial idle reset_core reset_cfg registers contention backpressure limits enables reset_port \
	resets channel_sets passes
BENCH_LANES_TREE := $(if $(ECO_PATCH),BENCH_TREE=$(ECO) ACQ_RTL_FILES="$(DESIGN_FILES)")
.PHONY: bench-lanes
bench-lanes: $(if $(ECO_PATCH),$(ECO_DESIGN))
	@$(BENCH_LANES_TREE) BENCH_LANES_RUNS="$(BENCH_RUNS)" scripts/bench_lanes.sh $(OUT) 4 5

# The sweep of core resets over the acknowledge's trip, on release 1.0's
# port, must fail at 5 and 20 MHz with an access made again after its
# acknowledge, and pass at 50 MHz
.PHONY: bench-1.0-fails
BENCH_FAULT_MHZ := 5 20
RELEASE_1.0_FILES = $(patsubst rtl/%,$(abspath $(BUILD))/release-1.0/rtl/%,$(DESIGN_FILES))
bench-1.0-fails: $(BUILD)/release-1.0/rtl/acq_cfg_port.sv
	@mkdir -p $(BUILD)/release-1.0/bench
	@status=0; \
	for mhz in $(BENCH_FAULT_MHZ) 50; do \
	    period=$$(awk -v mhz=$$mhz 'BEGIN { printf "%.3f", 1000.0 / mhz }'); \
	    log=$(BUILD)/release-1.0/bench/reset_port_$${mhz}MHz.log; \
	    ACQ_RTL_FILES="$(RELEASE_1.0_FILES)" ACQ_BENCH_BUILD=$(abspath $(BUILD))/release-1.0/bench \
	        tb/run.sh reset_port +cfg_period_ns=$$period +verilator+error+limit+1000 > $$log 2>&1; \
	    if [ $$mhz = 50 ]; then \
	        grep -q "^BENCH PASS" $$log && echo "50 MHz: pass, as documented for release 1.0" \
	            || { tail -3 $$log; echo "FAIL bench-1.0-fails: release 1.0's RTL fails at 50 MHz"; status=1; }; \
	    elif grep -q "^BENCH PASS" $$log; then \
	        echo "FAIL bench-1.0-fails: release 1.0's RTL passes at $$mhz MHz"; status=1; \
	    elif ! grep -q "was made again after its acknowledge" $$log; then \
	        tail -3 $$log; echo "FAIL bench-1.0-fails: release 1.0's RTL fails at $$mhz MHz for another reason"; status=1; \
	    else \
	        echo "$$mhz MHz: $$(grep -c "was made again after its acknowledge" $$log) swept moments repeat an acknowledged write"; \
	        grep -m 1 "was made again after its acknowledge" $$log; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS bench-1.0-fails: release 1.0's RTL repeats acknowledged writes at $(BENCH_FAULT_MHZ) MHz"; \
	exit $$status

# The reset, channel-set and gap runs must each fail on a copy of the RTL
# with a fault that they are there to find: an access made again after its
# acknowledge (release 1.0's port, below 30 MHz), held write data cleared by
# a cfg reset, the FFT pruning by the previous block's set, and a pass start
# that waits for the channel's slot in an input gap
BENCH_BAD = $(BUILD)/bench-bad
.PHONY: resets-bad channel-sets-bad passes-bad
resets-bad:
	@status=0; \
	scripts/bench_bad.sh $(BENCH_BAD) resets $(RELEASE_1.0_PORT) "was made again after its acknowledge" || status=1; \
	scripts/bench_bad.sh $(BENCH_BAD) resets tests/cases/cfg_port_data_reset.patch "torn between the old and the new value" || status=1; \
	exit $$status

channel-sets-bad:
	@scripts/bench_bad.sh $(BENCH_BAD) channel_sets $(FFT_WRONG_PRUNING) "chn_: block"

passes-bad:
	@scripts/bench_bad.sh $(BENCH_BAD) passes tests/cases/pass_start_empty_slot.patch "passes started in the gap"

# Core-reset tests with arbitrary values deposited, while rst_core_n is low,
# into every register without reset of clk_core and every word of the table
# SRAM. RESET_CORRUPT_PLUSARGS adds plusargs to every run, such as
# +reset_corrupt_buffers or +reset_corrupt_gates.
RESET_CORRUPT = $(BUILD)/reset-corrupt
RESET_CORRUPT_PLUSARGS ?=
.PHONY: reset-corrupt reset-corrupt-bad
reset-corrupt:
	@scripts/reset_corrupt/run.sh $(RESET_CORRUPT) good $(RESET_CORRUPT_PLUSARGS)

# The same bench must fail when the table SRAM is written after the sweep
reset-corrupt-bad:
	@scripts/reset_corrupt/run.sh $(RESET_CORRUPT)-bad bad

# Mutants that survive the bench, each proved to change no output of its unit
# from reset (scripts/mutants). The invariants that two of them assume are
# proved within their jobs.
.PHONY: mutant-proofs mutant-proofs-bad
MUTANT_PROOFS := operand-swap visit-channel filter-valid
MUTANT_PROOFS_BAD := clear-address-bad request-bad request-window-bad
# A proof that runs past this limit fails
MUTANT_PROOF_LIMIT := 30m

mutant-proofs:
	@status=0; \
	for job in $(MUTANT_PROOFS); do \
	    timeout $(MUTANT_PROOF_LIMIT) scripts/mutants/prove.sh $$job $(BUILD)/mutants/$$job \
	        || { echo "FAIL mutant proof $$job: exit $$? (124 is the time limit)"; status=1; }; \
	done; \
	exit $$status

# The same proofs must end in a counterexample on registers next to the
# proved ones whose lost reset does change an output
mutant-proofs-bad:
	@mkdir -p $(BUILD)/mutants
	@status=0; \
	for job in $(MUTANT_PROOFS_BAD); do \
	    if timeout $(MUTANT_PROOF_LIMIT) scripts/mutants/prove.sh $$job $(BUILD)/mutants/$$job > $(BUILD)/mutants/$$job.txt; then \
	        echo "FAIL mutant-proofs-bad: the proof passed $$job"; status=1; \
	    elif ! grep -q "FAIL mutant proof $$job: counterexample" $(BUILD)/mutants/$$job.txt; then \
	        tail -3 $(BUILD)/mutants/$$job.txt; echo "FAIL mutant-proofs-bad: $$job failed for another reason"; status=1; \
	    else \
	        grep "FAIL mutant proof $$job" $(BUILD)/mutants/$$job.txt; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS mutant-proofs-bad: every known-bad mutant ends in a counterexample"; \
	exit $$status

# Gate-level runs of bench tests on the final netlist, with the routed delays
# of each corner and the timing checks of the kit's cell and SRAM models.
# Every violation and bench error is then sorted, and a run passes only when
# each one is of an expected kind. The probe comes first, because a run whose
# simulator applies no delays or checks proves nothing.
GATE_TESTS ?= reset_port reset_cfg reset_core resets
GATE_PLUSARGS ?=
GATE_RUNS := slow:max fast:min
GATE_SDF := $(OUT)/gate_sdf

.PHONY: gate-sdf gate-sdf-bad
gate-sdf:
	@$(MAKE) --no-print-directory sdf
	@mkdir -p $(GATE_SDF)
	@$(PROBE_GATES_SDF) $(GATE_SDF)/probe > $(GATE_SDF)/probe.txt || { cat $(GATE_SDF)/probe.txt; exit 1; }
	@tail -1 $(GATE_SDF)/probe.txt
	@status=0; \
	for test in $(GATE_TESTS); do \
	    for run in $(GATE_RUNS); do \
	        corner=$${run%%:*}; work=$(GATE_SDF)/$${test}_$$corner; start=$$(date +%s); \
	        $(SIMULATE_GATES_SDF) $$work $(FINAL)/$(DESIGN_TOP).v $(FINAL)/$(DESIGN_TOP).$$corner.sdf \
	            $(FINAL)/$(DESIGN_TOP).$$corner.arrivals $${run#*:} $$test $(GATE_PLUSARGS) || status=1; \
	        echo "gate_sdf: $$test at the $$corner corner took $$(( $$(date +%s) - start )) s" | tee $$work/wall.txt; \
	        python3 scripts/gate_violations.py $$work/events.txt --sdf $(FINAL)/$(DESIGN_TOP).$$corner.sdf \
	            --netlist $(FINAL)/$(DESIGN_TOP).v --label "$$test, $$corner" > $$work/classes.txt || status=1; \
	        tail -2 $$work/classes.txt; \
	    done; \
	done; \
	exit $$status

# The same runs with the notifiers active, on an SDF without the checks of
# synchronizer first stages and scan pins, so that every other violation
# leaves its register unknown. A run passes when the bench still passes.
GATE_SDF_X := $(OUT)/gate_sdf_x

.PHONY: gate-sdf-x
gate-sdf-x:
	@$(MAKE) --no-print-directory sdf
	@mkdir -p $(GATE_SDF_X)
	@$(PROBE_GATES_SDF_X) $(GATE_SDF_X)/probe > $(GATE_SDF_X)/probe.txt || { cat $(GATE_SDF_X)/probe.txt; exit 1; }
	@tail -1 $(GATE_SDF_X)/probe.txt
	@status=0; \
	for run in $(GATE_RUNS); do \
	    corner=$${run%%:*}; \
	    python3 scripts/sdf_drop_expected.py $(FINAL)/$(DESIGN_TOP).$$corner.sdf $(GATE_SDF_X)/$(DESIGN_TOP).$$corner.sdf || exit 1; \
	done; \
	for test in $(GATE_TESTS); do \
	    for run in $(GATE_RUNS); do \
	        corner=$${run%%:*}; work=$(GATE_SDF_X)/$${test}_$$corner; start=$$(date +%s); \
	        $(SIMULATE_GATES_SDF_X) $$work $(FINAL)/$(DESIGN_TOP).v $(GATE_SDF_X)/$(DESIGN_TOP).$$corner.sdf \
	            $(FINAL)/$(DESIGN_TOP).$$corner.arrivals $${run#*:} $$test $(GATE_PLUSARGS) || status=1; \
	        echo "gate_sdf_x: $$test at the $$corner corner took $$(( $$(date +%s) - start )) s" | tee $$work/wall.txt; \
	        python3 scripts/gate_violations.py $$work/events.txt --sdf $(GATE_SDF_X)/$(DESIGN_TOP).$$corner.sdf \
	            --netlist $(FINAL)/$(DESIGN_TOP).v --label "$$test, $$corner, notifiers" --notifiers > $$work/classes.txt || status=1; \
	        tail -2 $$work/classes.txt; \
	    done; \
	done; \
	exit $$status

# The probe must fail with every check limit at zero. Its clock-gate violation
# and the two cases must each make the classifier fail, the first with exactly
# one fault, at the clock gate.
GATE_BAD_CASES := gate_clock_gate gate_unparsed
gate-sdf-bad:
	@mkdir -p $(GATE_SDF)/bad
	@status=0; \
	if $(PROBE_GATES_SDF) $(GATE_SDF)/bad/probe_no_limits tests/cases/gate_probe_no_limits.sdf > $(GATE_SDF)/bad/probe_no_limits.txt; then \
	    echo "FAIL gate-sdf-bad: the probe passed with no check limits"; status=1; \
	else \
	    tail -1 $(GATE_SDF)/bad/probe_no_limits.txt; \
	fi; \
	if $(PROBE_GATES_SDF) $(GATE_SDF)/probe > $(GATE_SDF)/probe.txt; then \
	    tail -1 $(GATE_SDF)/probe.txt; \
	else \
	    cat $(GATE_SDF)/probe.txt; status=1; \
	fi; \
	if python3 scripts/gate_violations.py $(GATE_SDF)/probe/events.txt --sdf tests/cases/gate_cells.sdf --label probe \
	    > $(GATE_SDF)/bad/probe.txt 2>&1; then \
	    echo "FAIL gate-sdf-bad: the classifier passed the probe's clock-gate violation"; status=1; \
	elif [ "$$(grep -c '^fault' $(GATE_SDF)/bad/probe.txt)" -ne 1 ] || ! grep -q '^fault .* sg13g2_slgcp_1 ' $(GATE_SDF)/bad/probe.txt; then \
	    echo "FAIL gate-sdf-bad: the classifier did not find exactly the probe's clock-gate fault"; status=1; \
	else \
	    grep "^fault" $(GATE_SDF)/bad/probe.txt; tail -1 $(GATE_SDF)/bad/probe.txt; \
	fi; \
	if $(PROBE_GATES_SDF_X) $(GATE_SDF)/probe_x > $(GATE_SDF)/probe_x.txt; then \
	    tail -1 $(GATE_SDF)/probe_x.txt; \
	else \
	    cat $(GATE_SDF)/probe_x.txt; status=1; \
	fi; \
	if python3 scripts/gate_violations.py $(GATE_SDF)/probe_x/events.txt --sdf tests/cases/gate_cells.sdf --label "probe, notifiers" \
	    --notifiers > $(GATE_SDF)/bad/probe_x.txt 2>&1; then \
	    echo "FAIL gate-sdf-bad: with notifiers the classifier passed the probe's synchronizer violations"; status=1; \
	else \
	    grep "synchronizer check acted" $(GATE_SDF)/bad/probe_x.txt; tail -1 $(GATE_SDF)/bad/probe_x.txt; \
	fi; \
	for case in $(GATE_BAD_CASES); do \
	    if python3 scripts/gate_violations.py tests/cases/$$case.txt --sdf tests/cases/gate_cells.sdf --label $$case \
	        > $(GATE_SDF)/bad/$$case.txt 2>&1; then \
	        echo "FAIL gate-sdf-bad: the classifier passed tests/cases/$$case.txt"; status=1; \
	    else \
	        grep -E "^(fault|unparsed)" $(GATE_SDF)/bad/$$case.txt; tail -1 $(GATE_SDF)/bad/$$case.txt; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS gate-sdf-bad: the probe fails without check limits and passes with them and its notifiers, and the classifier fails on a clock-gate fault, on an unparsed line and on a synchronizer check that acted with notifiers"; \
	exit $$status
