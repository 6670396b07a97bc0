# ============================================================================
# deep.mk    Release 1.6, deep-buffer derivative, level mlb_deep
# ============================================================================

# Included after lp.mk. The level runs the Makefile's own stages on a copy
# of the released sources with the patches of releases 1.1, 1.3, 1.4, 1.5
# and 1.6 applied, with the grade's functional constraints and its own
# build folder.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

DEEP_DIR    := $(BUILD_DIR)/deep
DEEP_SRC    := $(DEEP_DIR)/src
DEEP_CONFIG := signoff/mlb_deep.toml

DEEP_PATCH_ORDER := eco/1.6/rtl.patch eco/1.6/model.patch eco/1.6/tb.patch eco/1.6/cases.patch eco/1.6/design.patch
DEEP_PATCHES     := $(filter $(wildcard eco/1.6/*.patch),$(DEEP_PATCH_ORDER))
DEEP_RTL         := $(addprefix $(DEEP_SRC)/rtl/,$(notdir $(RTL)) mlb_macro_gate.sv)

DEEP_SETTINGS := LEVEL=mlb_deep BUILD_DIR=$(DEEP_DIR) ECO_DIR=$(ECO_DIR) SDC_FUNC=$(FAST_SDC) PERIOD_NS=$(FAST_PERIOD) \
                 RTL="$(DEEP_RTL)" RESET_RTL="$(DEEP_RTL)" SIGNOFF_CONFIG=$(DEEP_CONFIG) MACRO_COUNT=19 \
                 EXTRA_CELL_MODELS=$(DEEP_SRC)/tb/cells/ICGx8DC_ASAP7_75t_L.sv
DEEP_MAKE      = $(MAKE) --no-print-directory $(DEEP_SETTINGS)

.PHONY: deep-sources deep-function

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),mlb)
$(eval $(call content,$(DEEP_SRC)/inputs.sha256,$(ECO_RELEASED) $(ECO_PATCHES) eco/design.json $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES) $(DEEP_PATCHES)))

$(DEEP_SRC)/applied: $(DEEP_SRC)/inputs.sha256
	rm -rf $(DEEP_SRC)/rtl $(DEEP_SRC)/tb $(DEEP_SRC)/model $(DEEP_SRC)/tests $(DEEP_SRC)/design.json $@
	mkdir -p $(DEEP_SRC)/tests
	cp -r rtl tb model $(DEEP_SRC)/
	cp -r tests/cases $(DEEP_SRC)/tests/
	cp eco/design.json $(DEEP_SRC)/design.json
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES) $(DEEP_PATCHES); do \
	    patch -d $(DEEP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(DEEP_RTL): $(DEEP_SRC)/applied ;
endif

deep-sources: $(DEEP_SRC)/applied

# Design, bench, mutants and coverage of the patched sources
deep-function: $(DEEP_SRC)/applied
	$(SIGNOFF) run $(DEEP_CONFIG) --only design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff/deep-function

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: deep deep-place deep-groute

# Synthesis, floorplan, spare cells, scan and placement with its timing and
# picture: the trial's placed figures
deep-place: deep-sources
	$(DEEP_MAKE) place timing image

# Clock trees with the gates hung to the schedule, hold repair and global
# route, with the congestion map and the trial report
deep-groute: deep-sources
	$(DEEP_MAKE) timing cts groute trial-report

deep: deep-sources
	$(DEEP_MAKE) route gds routed-image

# ----------------------------------------------------------------------------
# Trial figures
# ----------------------------------------------------------------------------

.PHONY: deep-loop-report

# The four one-cycle loops and the worst endpoint of each unit on the
# placed database, at SS with ideal clocks and estimated wires
DEEP_LOOP_REPORT := $(DEEP_DIR)/reports/paths/placed_slow_func.rpt

$(DEEP_LOOP_REPORT): $(DEEP_DIR)/place/8_detail.odb flow/path_report.tcl flow/libraries.tcl flow/levels/mlb_deep.tcl $(FAST_SDC)
	@mkdir -p $(@D)
	PATH_CORNER=slow TIMING_MODE=func PATH_REPORT=$@.new PATH_DB=$< PATH_SPEF=placement \
	    LEVEL=mlb_deep BUILD_DIR=$(DEEP_DIR) SDC_FUNC=$(FAST_SDC) \
	    $(call run_layout,flow/path_report.tcl) > $(@D)/placed_slow_func.log 2>&1 || { tail -20 $(@D)/placed_slow_func.log; exit 1; }
	@tail -1 $@.new | grep -qx end || { echo "$@ is cut short"; exit 1; }
	mv $@.new $@

deep-loop-report: deep-place
	$(MAKE) --no-print-directory $(DEEP_LOOP_REPORT)
	@cat $(DEEP_LOOP_REPORT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: deep-ci-flow deep-spares deep-equivalence deep-signoff-early deep-floorplan-selftest

# The flow through placement with its checks in both modes and the
# floorplan check, the spare cells, equivalence of the placed netlist with
# the patched RTL and the sign-off command's early run
deep-ci-flow: deep-sources
	$(DEEP_MAKE) ci-flow

deep-spares: deep-sources
	$(DEEP_MAKE) spare-report-selftest

deep-equivalence: deep-sources
	$(DEEP_MAKE) equivalence-check

deep-signoff-early: deep-sources
	$(DEEP_MAKE) signoff-early

# Two damaged copies of the placed DEF must fail: one with the high data
# macro of slice 3 turned to face away from its low macro, and one without
# the high data macro of slice 5.
DEEP_FLOORPLAN_SELFTEST := $(DEEP_DIR)/checks/floorplan_selftest
DEEP_CHECK_FLOORPLAN     = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow flow --level mlb_deep \
                               --start-def $(DEEP_DIR)/place/start.def

deep-floorplan-selftest: scripts/check_floorplan.py flow/levels/mlb_deep.tcl
	@test -f $(DEEP_DIR)/place/mlb.def || { echo "no placed layout of the derivative; run make deep-ci-flow first"; exit 1; }
	@mkdir -p $(DEEP_FLOORPLAN_SELFTEST)
	sed -E '/u_data_ram_high\\\[3\\\]\.u_macro fakeregfile/s/\( ([0-9]+) ([0-9]+) \) N ;/( \1 \2 ) FN ;/' \
	    $(DEEP_DIR)/place/mlb.def > $(DEEP_FLOORPLAN_SELFTEST)/turned.def
	sed -E '/u_data_ram_high\\\[5\\\]\.u_macro fakeregfile/d' $(DEEP_DIR)/place/mlb.def > $(DEEP_FLOORPLAN_SELFTEST)/missing.def
	@for copy in turned missing; do \
	    if cmp -s $(DEEP_DIR)/place/mlb.def $(DEEP_FLOORPLAN_SELFTEST)/$$copy.def; then echo "the damage $$copy was not applied"; exit 1; fi; \
	    if $(DEEP_CHECK_FLOORPLAN) $(DEEP_FLOORPLAN_SELFTEST)/$$copy.def > $(DEEP_FLOORPLAN_SELFTEST)/$$copy.log; then \
	        cat $(DEEP_FLOORPLAN_SELFTEST)/$$copy.log; echo "check_floorplan passed the damaged DEF $$copy"; exit 1; \
	    fi; \
	done
	@grep -E '^FAULT u_bufmgr\.u_data_ram_high\[3\]\.u_macro pins face east' $(DEEP_FLOORPLAN_SELFTEST)/turned.log || \
	    { cat $(DEEP_FLOORPLAN_SELFTEST)/turned.log; echo "the turned macro was not reported"; exit 1; }
	@grep -E '^FAULT 18 macros, not 19' $(DEEP_FLOORPLAN_SELFTEST)/missing.log || \
	    { cat $(DEEP_FLOORPLAN_SELFTEST)/missing.log; echo "the missing macro was not reported"; exit 1; }
	@echo "check_floorplan failed on the turned and on the missing macro, as it must"

# ----------------------------------------------------------------------------
# Enable slack of the register-file gates
# ----------------------------------------------------------------------------

.PHONY: deep-gate-slack deep-gate-slack-selftest

DEEP_GATE_DIR := $(DEEP_DIR)/reports/gates

# Setup and hold of every gate's enable on the final layout at SS and FF
$(DEEP_GATE_DIR)/gates_%.rpt: $(DEEP_DIR)/final/mlb.odb $(DEEP_DIR)/final/mlb.spef flow/gate_slack.tcl flow/libraries.tcl $(FAST_SDC)
	@mkdir -p $(@D)
	GATE_CORNER=$(if $(filter ss,$*),slow,fast) GATE_DB=$(DEEP_DIR)/final/mlb.odb GATE_SPEF=$(DEEP_DIR)/final/mlb.spef \
	    GATE_REPORT=$@ LEVEL=mlb_deep BUILD_DIR=$(DEEP_DIR) SDC_FUNC=$(FAST_SDC) \
	    $(call run_layout,flow/gate_slack.tcl) > $(@D)/gates_$*.log 2>&1 || { tail -20 $(@D)/gates_$*.log; exit 1; }

deep-gate-slack: $(DEEP_GATE_DIR)/gates_ss.rpt $(DEEP_GATE_DIR)/gates_ff.rpt
	$(PYTHON) scripts/check_gate_slack.py --gates 38 $^ | tee $(DEEP_GATE_DIR)/check.txt

# A report with one gate's setup slack made negative, and one with a gate
# left out, must fail.
deep-gate-slack-selftest: $(DEEP_GATE_DIR)/gates_ss.rpt
	sed -e '0,/ setup [0-9.]* / s// setup -0.1 /' $< > $(DEEP_GATE_DIR)/damaged_slack.rpt
	sed -e '0,/^gate /{/^gate /d}' $< > $(DEEP_GATE_DIR)/damaged_count.rpt
	@for damaged in slack count; do \
	    if cmp -s $< $(DEEP_GATE_DIR)/damaged_$$damaged.rpt; then echo "the $$damaged damage was not applied"; exit 1; fi; \
	    if $(PYTHON) scripts/check_gate_slack.py --gates 38 $(DEEP_GATE_DIR)/damaged_$$damaged.rpt > $(DEEP_GATE_DIR)/damaged_$$damaged.txt; then \
	        cat $(DEEP_GATE_DIR)/damaged_$$damaged.txt; echo "the gate slack check passed a damaged report ($$damaged)"; exit 1; \
	    fi; \
	done
	@grep -q 'enable setup slack -0.1 ps' $(DEEP_GATE_DIR)/damaged_slack.txt || { cat $(DEEP_GATE_DIR)/damaged_slack.txt; exit 1; }
	@grep -q '37 gates on 37 pins, not 38' $(DEEP_GATE_DIR)/damaged_count.txt || { cat $(DEEP_GATE_DIR)/damaged_count.txt; exit 1; }
	@echo "the gate slack check failed on a negative slack and on a missing gate, as it must"

# ----------------------------------------------------------------------------
# Register-file power for the IR check
# ----------------------------------------------------------------------------

.PHONY: deep-macro-power-selftest

# On the line-rate workload the high data macros draw their leakage alone,
# so the target check meets the required power of each only with the
# level's power.macro_mw added (design review DR-25). Without it the check
# must fail on those eight.
deep-macro-power-selftest:
	@mkdir -p $(DEEP_DIR)/reports/selftest
	@if $(PYTHON) scripts/check_targets.py --def $(DEEP_DIR)/final/mlb.def --power $(DEEP_DIR)/signoff/full/power/instances.tsv \
	        --hold-report $(DEEP_DIR)/reports/hold_buffers.rpt --schedule-report $(DEEP_DIR)/reports/skew_schedule.rpt \
	        --macros 19 > $(DEEP_DIR)/reports/selftest/no_macro_mw.log; then \
	    echo "the target check passed the idle high macros without power.macro_mw"; exit 1; \
	fi
	@test $$(grep -cE '^power of u_bufmgr\.u_data_ram_high\[[0-7]\]\.u_macro .* MISSED$$' $(DEEP_DIR)/reports/selftest/no_macro_mw.log) -eq 8 || \
	    { cat $(DEEP_DIR)/reports/selftest/no_macro_mw.log; echo "the eight idle high macros were not reported"; exit 1; }
	@echo "the target check failed on the eight idle high macros without power.macro_mw, as it must"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: deep-pictures

# The placed and the routed layout, each with its register files outlined
# and named short
deep-pictures: deep
	IMAGE_SHORT_NAMES=1 $(MAKE) --no-print-directory FINAL_DIR=$(DEEP_DIR)/place labelled-image
	IMAGE_SHORT_NAMES=1 $(MAKE) --no-print-directory FINAL_DIR=$(DEEP_DIR)/final labelled-image

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-deep

# Every check of the sign-off command and every own script on the level's
# layout, then the spare cells of the final layout, the floorplan of the
# placed one (whose chains have no hold buffers yet), the enable proof,
# the DR-19 and DR-24 cases with their damaged copies, the link covers,
# the hand-placed select mutants and the gates' enable slack, each with
# its self-test, and the pictures. Every step runs, and any failure fails
# the target. The frozen check starts from the routed DEF of release 1.1,
# which is built first where it is missing.
signoff-deep: deep $(ECO_FINAL_DIR)/mlb.def
	@failed=0; \
	$(DEEP_MAKE) signoff-layout || failed=1; \
	$(DEEP_MAKE) spare-report-selftest SPARE_DEF=$(DEEP_DIR)/final/mlb.def SPARE_DIR=$(DEEP_DIR)/checks/spares_final || failed=1; \
	$(DEEP_CHECK_FLOORPLAN) $(DEEP_DIR)/place/mlb.def || failed=1; \
	$(MAKE) --no-print-directory deep-gate-proof || failed=1; \
	$(MAKE) --no-print-directory -j4 deep-gate-proof-selftest || failed=1; \
	$(MAKE) --no-print-directory deep-slice-ends || failed=1; \
	$(MAKE) --no-print-directory deep-select-stalls || failed=1; \
	$(MAKE) --no-print-directory deep-link-covers-selftest || failed=1; \
	$(MAKE) --no-print-directory -j4 deep-select-mutants || failed=1; \
	$(MAKE) --no-print-directory deep-gate-slack || failed=1; \
	$(MAKE) --no-print-directory deep-gate-slack-selftest || failed=1; \
	$(MAKE) --no-print-directory deep-macro-power-selftest || failed=1; \
	$(MAKE) --no-print-directory deep-pictures || failed=1; \
	exit $$failed
