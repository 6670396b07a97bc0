# ============================================================================
# lp.mk    Release 1.5, register-file clock gating, level mlb_lp
# ============================================================================

# Included after fast.mk. The level runs the Makefile's own stages on a copy
# of the released sources with the patches of releases 1.1, 1.3, 1.4 and
# 1.5 applied, with the grade's functional constraints and its own build
# folder.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

LP_DIR    := $(BUILD_DIR)/lp
LP_SRC    := $(LP_DIR)/src
LP_CONFIG := signoff/mlb_lp.toml

LP_PATCH_ORDER := eco/1.5/rtl.patch eco/1.5/model.patch eco/1.5/tb.patch eco/1.5/cases.patch eco/1.5/design.patch
LP_PATCHES     := $(filter $(wildcard eco/1.5/*.patch),$(LP_PATCH_ORDER))
LP_RTL         := $(addprefix $(LP_SRC)/rtl/,$(notdir $(RTL)) mlb_macro_gate.sv)

LP_SETTINGS := LEVEL=mlb_lp BUILD_DIR=$(LP_DIR) ECO_DIR=$(ECO_DIR) SDC_FUNC=$(FAST_SDC) PERIOD_NS=$(FAST_PERIOD) \
               RTL="$(LP_RTL)" RESET_RTL="$(LP_RTL)" SIGNOFF_CONFIG=$(LP_CONFIG) \
               EXTRA_CELL_MODELS=$(LP_SRC)/tb/cells/ICGx8DC_ASAP7_75t_L.sv
LP_MAKE      = $(MAKE) --no-print-directory $(LP_SETTINGS)

.PHONY: lp-sources lp-function

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),mlb)
$(eval $(call content,$(LP_SRC)/inputs.sha256,$(ECO_RELEASED) $(ECO_PATCHES) eco/design.json $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES)))

$(LP_SRC)/applied: $(LP_SRC)/inputs.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json $@
	mkdir -p $(LP_SRC)/tests
	cp -r rtl tb model $(LP_SRC)/
	cp -r tests/cases $(LP_SRC)/tests/
	cp eco/design.json $(LP_SRC)/design.json
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(LP_RTL): $(LP_SRC)/applied ;
endif

lp-sources: $(LP_SRC)/applied

# Design, bench, mutants and coverage of the patched sources
lp-function: $(LP_SRC)/applied
	$(SIGNOFF) run $(LP_CONFIG) --only design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff/lp-function

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: lp lp-place lp-groute

# Synthesis, floorplan, spare cells, scan and placement with its timing and
# picture
lp-place: lp-sources
	$(LP_MAKE) place timing image

# Clock trees with the gates hung to the schedule, hold repair and global
# route, with the congestion map
lp-groute: lp-sources
	$(LP_MAKE) timing cts groute

lp: lp-sources
	$(LP_MAKE) route gds routed-image

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: lp-ci-flow lp-spares lp-equivalence lp-signoff-early

# The flow through placement with its checks in both modes and the
# floorplan check, the spare cells, equivalence of the placed netlist with
# the patched RTL and the sign-off command's early run
lp-ci-flow: lp-sources
	$(LP_MAKE) ci-flow

lp-spares: lp-sources
	$(LP_MAKE) spare-report-selftest

lp-equivalence: lp-sources
	$(LP_MAKE) equivalence-check

lp-signoff-early: lp-sources
	$(LP_MAKE) signoff-early

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: lp-pictures

# The gates in green, the gated nets into the pins in yellow and the taps
# from the tree in blue, along the north strip from data slice 3 to 4
$(LP_DIR)/final/mlb_gates.png: $(LP_DIR)/final/mlb.def flow/gates_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_AREA="104 44 234 56.16" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -exit flow/gates_image.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
	@grep -q '^register-file gates marked: 20$$' $(@:.png=.log) || { tail -5 $(@:.png=.log); echo "not every register-file gate was marked"; exit 1; }

lp-pictures: $(LP_DIR)/final/mlb_gates.png
	$(MAKE) --no-print-directory FINAL_DIR=$(LP_DIR)/final labelled-image

# ----------------------------------------------------------------------------
# Enable slack of the register-file gates
# ----------------------------------------------------------------------------

.PHONY: lp-gate-slack lp-gate-slack-selftest

LP_GATE_DIR := $(LP_DIR)/reports/gates

# Setup and hold of every gate's enable on the final layout at SS and FF
$(LP_GATE_DIR)/gates_%.rpt: $(LP_DIR)/final/mlb.odb $(LP_DIR)/final/mlb.spef flow/gate_slack.tcl flow/libraries.tcl $(FAST_SDC)
	@mkdir -p $(@D)
	GATE_CORNER=$(if $(filter ss,$*),slow,fast) GATE_DB=$(LP_DIR)/final/mlb.odb GATE_SPEF=$(LP_DIR)/final/mlb.spef \
	    GATE_REPORT=$@ LEVEL=mlb_lp BUILD_DIR=$(LP_DIR) SDC_FUNC=$(FAST_SDC) \
	    $(call run_layout,flow/gate_slack.tcl) > $(@D)/gates_$*.log 2>&1 || { tail -20 $(@D)/gates_$*.log; exit 1; }

# The same on the placed database before the trees, with ideal clocks and
# wires estimated from placement, and where each gate stands
$(LP_GATE_DIR)/gates_placed_ss.rpt: $(LP_DIR)/place/8_detail.odb flow/gate_slack.tcl flow/libraries.tcl $(FAST_SDC)
	@mkdir -p $(@D)
	GATE_CORNER=slow GATE_DB=$< GATE_SPEF=placement GATE_REPORT=$@ LEVEL=mlb_lp BUILD_DIR=$(LP_DIR) SDC_FUNC=$(FAST_SDC) \
	    $(call run_layout,flow/gate_slack.tcl) > $(@D)/gates_placed_ss.log 2>&1 || { tail -20 $(@D)/gates_placed_ss.log; exit 1; }

.PHONY: lp-gate-placed
lp-gate-placed: $(LP_GATE_DIR)/gates_placed_ss.rpt
	@grep '^placed ' $(LP_GATE_DIR)/gates_placed_ss.log
	$(PYTHON) scripts/check_gate_slack.py $<

lp-gate-slack: $(LP_GATE_DIR)/gates_ss.rpt $(LP_GATE_DIR)/gates_ff.rpt
	$(PYTHON) scripts/check_gate_slack.py $^ | tee $(LP_GATE_DIR)/check.txt

# A report with one gate's setup slack made negative, and one with a gate
# left out, must fail.
lp-gate-slack-selftest: $(LP_GATE_DIR)/gates_ss.rpt
	sed -e '0,/ setup [0-9.]* / s// setup -0.1 /' $< > $(LP_GATE_DIR)/damaged_slack.rpt
	sed -e '0,/^gate /{/^gate /d}' $< > $(LP_GATE_DIR)/damaged_count.rpt
	@for damaged in slack count; do \
	    if cmp -s $< $(LP_GATE_DIR)/damaged_$$damaged.rpt; then echo "the $$damaged damage was not applied"; exit 1; fi; \
	    if $(PYTHON) scripts/check_gate_slack.py $(LP_GATE_DIR)/damaged_$$damaged.rpt > $(LP_GATE_DIR)/damaged_$$damaged.txt; then \
	        cat $(LP_GATE_DIR)/damaged_$$damaged.txt; echo "the gate slack check passed a damaged report ($$damaged)"; exit 1; \
	    fi; \
	done
	@grep -q 'enable setup slack -0.1 ps' $(LP_GATE_DIR)/damaged_slack.txt || { cat $(LP_GATE_DIR)/damaged_slack.txt; exit 1; }
	@grep -q '19 gates on 19 pins, not 20' $(LP_GATE_DIR)/damaged_count.txt || { cat $(LP_GATE_DIR)/damaged_count.txt; exit 1; }
	@echo "the gate slack check failed on a negative slack and on a missing gate, as it must"

# ----------------------------------------------------------------------------
# Sign-off, release run and hand-off
# ----------------------------------------------------------------------------

.PHONY: signoff-lp signoff-lp-release handoff-1.5 lp-lef-compare

# Every check of the sign-off command and every own script on the level's
# layout, then the spare cells of the final layout, the pin file against
# the rebuilt release 1.1, the LEF against that of release 1.1, the enable
# proof, the bucket level proof, the DR-19 case, the gates' enable slack
# and the power runs of both releases with their report, each with its
# self-test, and the pictures. Every step runs, and any failure fails the target.
signoff-lp: lp
	@failed=0; \
	$(LP_MAKE) signoff-layout || failed=1; \
	$(LP_MAKE) spare-report-selftest SPARE_DEF=$(LP_DIR)/final/mlb.def SPARE_DIR=$(LP_DIR)/checks/spares_final || failed=1; \
	$(MAKE) --no-print-directory fast-pins-selftest || failed=1; \
	$(MAKE) --no-print-directory lp-lef-compare || failed=1; \
	$(MAKE) --no-print-directory lp-gate-proof || failed=1; \
	$(MAKE) --no-print-directory lp-gate-proof-selftest || failed=1; \
	$(MAKE) --no-print-directory lp-bucket-proof || failed=1; \
	$(MAKE) --no-print-directory lp-bucket-proof-selftest || failed=1; \
	$(MAKE) --no-print-directory lp-slice-ends || failed=1; \
	$(MAKE) --no-print-directory lp-gate-slack || failed=1; \
	$(MAKE) --no-print-directory lp-gate-slack-selftest || failed=1; \
	$(MAKE) --no-print-directory power-1.4 || failed=1; \
	$(MAKE) --no-print-directory power-1.5 || failed=1; \
	$(MAKE) --no-print-directory power-report || failed=1; \
	$(MAKE) --no-print-directory power-report-selftest || failed=1; \
	$(MAKE) --no-print-directory lp-ir-trace || failed=1; \
	$(MAKE) --no-print-directory lp-ir-trace-selftest || failed=1; \
	$(MAKE) --no-print-directory lp-pictures || failed=1; \
	exit $$failed

signoff-lp-release: lp
	$(LP_MAKE) signoff-release SIGNOFF_RELEASE_DIR=$(BUILD_DIR)/signoff/lp-release

# The level's views, read back, and its LEF against that of release 1.1
handoff-1.5: lp
	$(LP_MAKE) -j2 handoff-views
	$(MAKE) --no-print-directory lp-lef-compare

lp-lef-compare:
	@test -f $(ECO_DIR)/handoff/mlb.lef || { echo "no LEF of release 1.1; run make handoff first"; exit 1; }
	@test -f $(LP_DIR)/handoff/mlb.lef || { echo "no LEF of release 1.5; run make handoff-1.5 first"; exit 1; }
	@if cmp -s $(ECO_DIR)/handoff/mlb.lef $(LP_DIR)/handoff/mlb.lef; then \
	    echo "release 1.5's LEF equals that of release 1.1 byte for byte"; \
	else \
	    diff $(ECO_DIR)/handoff/mlb.lef $(LP_DIR)/handoff/mlb.lef | tee $(LP_DIR)/handoff/lef_1.1.diff | head -40; \
	    echo "release 1.5's LEF differs from that of release 1.1: see $(LP_DIR)/handoff/lef_1.1.diff"; \
	fi
