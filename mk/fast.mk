# ============================================================================
# fast.mk    Release 1.4, the 1.25 GHz speed grade mlb_fast
# ============================================================================

# Included after eco.mk, compact.mk and metal.mk. The grade runs the
# Makefile's own stages on a copy of the released sources with the patches
# of releases 1.1, 1.3 and 1.4 applied, with its own level settings, its own
# functional constraints and its own build folder.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FAST_DIR      := $(BUILD_DIR)/fast
FAST_SRC      := $(FAST_DIR)/src
FAST_CONFIG   := signoff/mlb_fast.toml
FAST_SDC      := constraints/mlb_fast_func.sdc
FAST_PERIOD   := 0.8

# The grade's patches in the order applied, after those of 1.1 and 1.3
FAST_LOOPS_PATCH ?= eco/1.4/loops.patch
FAST_PATCH_ORDER := eco/1.4/rtl.patch $(FAST_LOOPS_PATCH) eco/1.4/model.patch eco/1.4/tb.patch \
                    eco/1.4/cases.patch eco/1.4/design.patch
FAST_PATCHES     := $(filter $(wildcard eco/1.4/*.patch $(FAST_LOOPS_PATCH)),$(FAST_PATCH_ORDER))
FAST_RTL         := $(addprefix $(FAST_SRC)/rtl/,$(notdir $(RTL)))

FAST_SETTINGS := LEVEL=mlb_fast BUILD_DIR=$(FAST_DIR) ECO_DIR=$(ECO_DIR) SDC_FUNC=$(FAST_SDC) PERIOD_NS=$(FAST_PERIOD) \
                 RTL="$(FAST_RTL)" RESET_RTL="$(FAST_RTL)" SIGNOFF_CONFIG=$(FAST_CONFIG)
FAST_MAKE      = $(MAKE) --no-print-directory $(FAST_SETTINGS)

.PHONY: fast-sources fast-function

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

# The 1.1 patches go first, then those of 1.3 and of the grade, on a copy
# of the released files; the 1.1 design description is the base of the
# grade's.
ifeq ($(LEVEL),mlb)
$(eval $(call content,$(FAST_SRC)/inputs.sha256,$(ECO_RELEASED) $(ECO_PATCHES) eco/design.json $(METAL_PATCHES) $(FAST_PATCHES)))

$(FAST_SRC)/applied: $(FAST_SRC)/inputs.sha256
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_SRC)/tests $(FAST_SRC)/design.json $@
	mkdir -p $(FAST_SRC)/tests
	cp -r rtl tb model $(FAST_SRC)/
	cp -r tests/cases $(FAST_SRC)/tests/
	cp eco/design.json $(FAST_SRC)/design.json
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES); do \
	    patch -d $(FAST_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(FAST_RTL): $(FAST_SRC)/applied ;
endif

fast-sources: $(FAST_SRC)/applied

# Design, bench, mutants and coverage of the patched sources
fast-function: $(FAST_SRC)/applied
	$(SIGNOFF) run $(FAST_CONFIG) --only design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff/fast-function

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: fast fast-place fast-trial

# Synthesis, floorplan, spare cells, scan and placement with its timing and
# picture: the trial's placed figures
fast-place: fast-sources
	$(FAST_MAKE) place timing image

# Clock trees, schedule, hold repair and global route, with the congestion
# map and the trial report
fast-trial: fast-sources
	$(FAST_MAKE) timing cts groute trial-report

fast: fast-sources
	$(FAST_MAKE) route gds routed-image

# ----------------------------------------------------------------------------
# Trial figures
# ----------------------------------------------------------------------------

.PHONY: fast-loop-report

# The four one-cycle loops and the worst endpoint of each unit on the
# placed database, at SS with ideal clocks and estimated wires
FAST_LOOP_REPORT := $(FAST_DIR)/reports/paths/placed_slow_func.rpt

$(FAST_LOOP_REPORT): $(FAST_DIR)/place/8_detail.odb flow/path_report.tcl flow/libraries.tcl flow/levels/mlb_fast.tcl $(FAST_SDC)
	@mkdir -p $(@D)
	PATH_CORNER=slow TIMING_MODE=func PATH_REPORT=$@.new PATH_DB=$< PATH_SPEF=placement \
	    LEVEL=mlb_fast BUILD_DIR=$(FAST_DIR) SDC_FUNC=$(FAST_SDC) \
	    $(call run_layout,flow/path_report.tcl) > $(@D)/placed_slow_func.log 2>&1 || { tail -20 $(@D)/placed_slow_func.log; exit 1; }
	@tail -1 $@.new | grep -qx end || { echo "$@ is cut short"; exit 1; }
	mv $@.new $@

fast-loop-report: fast-place
	$(MAKE) --no-print-directory $(FAST_LOOP_REPORT)
	@cat $(FAST_LOOP_REPORT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: fast-ci-flow fast-spares fast-equivalence fast-signoff-early fast-floorplan-selftest fast-ci

# The flow through placement with its checks in both modes and the
# floorplan check, the spare cells, equivalence of the placed netlist with
# the grade's RTL and the sign-off command's early run
fast-ci-flow: fast-sources
	$(FAST_MAKE) ci-flow

fast-spares: fast-sources
	$(FAST_MAKE) spare-report-selftest

fast-equivalence: fast-sources
	$(FAST_MAKE) equivalence-check

fast-signoff-early: fast-sources
	$(FAST_MAKE) signoff-early

fast-ci: fast-ci-flow fast-spares fast-equivalence fast-signoff-early fast-floorplan-selftest

# The grade's floorplan targets must fail on release 1.0's placed layout,
# which starts at 52%, and a copy of the grade's settings at 52% must fail
# on the grade's own placed layout.
FAST_FLOORPLAN_SELFTEST := $(FAST_DIR)/checks/floorplan_selftest

fast-floorplan-selftest: $(PLACE_DIR)/mlb.def $(PLACE_DIR)/start.def scripts/check_floorplan.py flow/levels/mlb_fast.tcl
	@test -f $(FAST_DIR)/place/mlb.def || { echo "no placed layout of the grade; run make fast-ci-flow first"; exit 1; }
	rm -rf $(FAST_FLOORPLAN_SELFTEST) && mkdir -p $(FAST_FLOORPLAN_SELFTEST)/flow/levels
	@if $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow flow --level mlb_fast \
	        --start-def $(PLACE_DIR)/start.def $(PLACE_DIR)/mlb.def > $(FAST_FLOORPLAN_SELFTEST)/release_1.0.log; then \
	    echo "check_floorplan passed release 1.0's 52% start under the grade's targets"; exit 1; \
	fi
	@grep -E '^FAULT starting utilization 52.0[0-9]% is not within 0.5 point of' $(FAST_FLOORPLAN_SELFTEST)/release_1.0.log || \
	    { cat $(FAST_FLOORPLAN_SELFTEST)/release_1.0.log; echo "the 52% start was not reported"; exit 1; }
	cp flow/*.tcl $(FAST_FLOORPLAN_SELFTEST)/flow/
	sed -e 's/^set utilization .*/set utilization    0.52/' flow/levels/mlb_fast.tcl > $(FAST_FLOORPLAN_SELFTEST)/flow/levels/mlb_fast.tcl
	@if cmp -s flow/levels/mlb_fast.tcl $(FAST_FLOORPLAN_SELFTEST)/flow/levels/mlb_fast.tcl; then echo "the damage was not applied"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow $(FAST_FLOORPLAN_SELFTEST)/flow --level mlb_fast \
	        --start-def $(FAST_DIR)/place/start.def $(FAST_DIR)/place/mlb.def > $(FAST_FLOORPLAN_SELFTEST)/settings.log; then \
	    echo "check_floorplan passed the grade's settings at 52%"; exit 1; \
	fi
	@grep -E '^FAULT flow setting utilization is 0.52, not ' $(FAST_FLOORPLAN_SELFTEST)/settings.log || \
	    { cat $(FAST_FLOORPLAN_SELFTEST)/settings.log; echo "the 52% setting was not reported"; exit 1; }
	@echo "check_floorplan failed on release 1.0's 52% start and on the grade's settings at 52%, as it must"

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------

.PHONY: release-1.1-pins fast-pins-check fast-pins-selftest

# The grade places its signal pins from flow/pins/release_1.1.tcl, which
# this target writes from the routed layout of release 1.1. The check
# writes it again from the rebuilt 1.1 layout and compares.
FAST_PINS     := flow/pins/release_1.1.tcl
FAST_PINS_DIR := $(FAST_DIR)/checks/pins
WRITE_PINS     = PINS_DEF=$(ECO_FINAL_DIR)/mlb.def PINS_SOURCE="make release-1.1-pins" $(OPENROAD) -exit flow/release_pins.tcl

release-1.1-pins: $(ECO_FINAL_DIR)/mlb.def flow/release_pins.tcl
	PINS_TCL=$(FAST_PINS) $(WRITE_PINS)

fast-pins-check: $(ECO_FINAL_DIR)/mlb.def flow/release_pins.tcl
	@mkdir -p $(FAST_PINS_DIR)
	PINS_TCL=$(FAST_PINS_DIR)/release_1.1.tcl $(WRITE_PINS) > $(FAST_PINS_DIR)/write.log 2>&1 || { tail -5 $(FAST_PINS_DIR)/write.log; exit 1; }
	@cmp $(FAST_PINS) $(FAST_PINS_DIR)/release_1.1.tcl || { echo "$(FAST_PINS) is not the pin placement of the rebuilt release 1.1"; exit 1; }
	@echo "$(FAST_PINS) equals the pin placement of the rebuilt release 1.1"

# One pin moved by one track in a copy must fail the comparison.
fast-pins-selftest: fast-pins-check
	sed -e 's/^\(place_pin -pin_name {axil_araddr\[0\]} -layer M4 -location {0.0420\) 55.3080}/\1 55.2120}/' \
	    $(FAST_PINS_DIR)/release_1.1.tcl > $(FAST_PINS_DIR)/damaged.tcl
	@if cmp -s $(FAST_PINS_DIR)/release_1.1.tcl $(FAST_PINS_DIR)/damaged.tcl; then echo "the damage was not applied"; exit 1; fi
	@if cmp -s $(FAST_PINS) $(FAST_PINS_DIR)/damaged.tcl; then echo "the pin comparison passed a moved pin"; exit 1; fi
	@echo "the pin comparison failed on a copy with one pin moved, as it must"

# ----------------------------------------------------------------------------
# Sign-off and hand-off of release 1.4
# ----------------------------------------------------------------------------

.PHONY: signoff-fast signoff-fast-release handoff-1.4 fast-lef-compare

# Every check of the sign-off command and every own script on the grade's
# layout, then the spare cells of the final layout, the pin file against
# the rebuilt release 1.1, the LEF against that of release 1.1 and the
# proof of the loop patch
signoff-fast: fast
	@failed=0; \
	$(FAST_MAKE) signoff-layout || failed=1; \
	$(FAST_MAKE) spare-report-selftest SPARE_DEF=$(FAST_DIR)/final/mlb.def SPARE_DIR=$(FAST_DIR)/checks/spares_final || failed=1; \
	$(MAKE) --no-print-directory fast-pins-selftest || failed=1; \
	$(MAKE) --no-print-directory fast-lef-compare || failed=1; \
	$(MAKE) --no-print-directory fast-loops-proof || failed=1; \
	$(MAKE) --no-print-directory fast-loops-proof-selftest || failed=1; \
	exit $$failed

signoff-fast-release: fast
	$(FAST_MAKE) signoff-release SIGNOFF_RELEASE_DIR=$(BUILD_DIR)/signoff/fast-release

# The grade's views, read back, and its LEF against that of release 1.1
handoff-1.4: fast
	$(FAST_MAKE) -j2 handoff-views
	$(MAKE) --no-print-directory fast-lef-compare

fast-lef-compare:
	@test -f $(ECO_DIR)/handoff/mlb.lef || { echo "no LEF of release 1.1; run make handoff first"; exit 1; }
	@test -f $(FAST_DIR)/handoff/mlb.lef || { echo "no LEF of the grade; run make handoff-1.4 first"; exit 1; }
	@if cmp -s $(ECO_DIR)/handoff/mlb.lef $(FAST_DIR)/handoff/mlb.lef; then \
	    echo "the grade's LEF equals that of release 1.1 byte for byte"; \
	else \
	    diff $(ECO_DIR)/handoff/mlb.lef $(FAST_DIR)/handoff/mlb.lef | tee $(FAST_DIR)/handoff/lef_1.1.diff | head -40; \
	    echo "the grade's LEF differs from that of release 1.1: see $(FAST_DIR)/handoff/lef_1.1.diff"; \
	fi

# ----------------------------------------------------------------------------
# The loop patch against the grade's RTL without it
# ----------------------------------------------------------------------------

.PHONY: fast-loops-gold fast-loops-proof fast-loops-proof-selftest

# Each module that the loop patch changes is proved equal to its copy
# without the patch, by sequential equivalence with matched registers, and
# the new one-hot register by k-induction.
FAST_GOLD_DIR   := $(BUILD_DIR)/fast_gold
FAST_LOOP_PROOF := $(FAST_DIR)/loop_proof
LOOP_PROOF       = $(PYTHON) scripts/loop_proof.py --gold $(FAST_GOLD_DIR)/fast/src/rtl

fast-loops-gold: fast-sources
	$(MAKE) --no-print-directory BUILD_DIR=$(FAST_GOLD_DIR) FAST_LOOPS_PATCH=none fast-sources
	@! grep -q admit_first_onehot $(FAST_GOLD_DIR)/fast/src/rtl/mlb.sv || { echo "the loop patch is in the copy without it"; exit 1; }

fast-loops-proof: fast-loops-gold scripts/loop_proof.py
	rm -rf $(FAST_LOOP_PROOF)
	$(LOOP_PROOF) --gate $(FAST_SRC)/rtl --out $(FAST_LOOP_PROOF)

# A patched copy whose bucket counts a gained level of exactly 2^25 as
# wrapped must fail the scheduler's proof.
fast-loops-proof-selftest: fast-loops-gold scripts/loop_proof.py
	rm -rf $(FAST_LOOP_PROOF)_damaged && mkdir -p $(FAST_LOOP_PROOF)_damaged/rtl
	cp $(FAST_SRC)/rtl/*.sv $(FAST_LOOP_PROOF)_damaged/rtl/
	sed -i "s/assign gain_wraps = gained >= 27'sd33554432;/assign gain_wraps = gained > 27'sd33554432;/" $(FAST_LOOP_PROOF)_damaged/rtl/mlb_sched.sv
	@if cmp -s $(FAST_SRC)/rtl/mlb_sched.sv $(FAST_LOOP_PROOF)_damaged/rtl/mlb_sched.sv; then echo "the damage was not applied"; exit 1; fi
	@if $(LOOP_PROOF) --gate $(FAST_LOOP_PROOF)_damaged/rtl --out $(FAST_LOOP_PROOF)_damaged/work > $(FAST_LOOP_PROOF)_damaged/proof.log; then \
	    cat $(FAST_LOOP_PROOF)_damaged/proof.log; echo "the loop proof passed a damaged patch"; exit 1; \
	fi
	@grep -E '^FAIL mlb_sched: not proven' $(FAST_LOOP_PROOF)_damaged/proof.log || { cat $(FAST_LOOP_PROOF)_damaged/proof.log; exit 1; }
	@echo "the loop proof failed on the damaged patch, as it must"
