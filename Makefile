# ============================================================================
# Makefile    MLB implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR    ?= build
export SDC_FUNC     := constraints/mlb_func.sdc
export SDC_SHIFT    := constraints/mlb_shift.sdc
export SESSIONS     ?=

RTL        ?= $(sort $(wildcard rtl/*.sv))
OPENROAD   ?= openroad
PYTHON     ?= python3
FLOW_LIBS  := flow/libraries.tcl

SYNTH_DIR  := $(BUILD_DIR)/synth
FLOOR_DIR  := $(BUILD_DIR)/floorplan
SCAN_DIR   := $(BUILD_DIR)/scan
PLACE_DIR  := $(BUILD_DIR)/place
TIMING_DIR := $(BUILD_DIR)/timing
CHECK_DIR  := $(BUILD_DIR)/checks

# Slow-corner views that the equivalence check reads beside the register files
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: all synth floorplan macros pins grid scan global stitch place timing image \
        bench bench-four-state ci-flow equivalence-check check-floorplan check-floorplan-selftest signoff-function signoff-early \
        clean FORCE

all: timing image

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content,STAMP,FILES) writes the checksums of FILES and the settings
# into STAMP, and rewrites it only when they change, so that a stage runs
# again for a change of content and not for a new time stamp.
define content
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "SESSIONS=$(SESSIONS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call layout_stage,NAME,SCRIPT,LOG[,VARIABLES]) runs one layout script and
# notes its time.
define layout_stage
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(4) $(call run_layout,$(2)) 2>&1 | tee $(3); \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/stage_times.txt
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call content,$(SYNTH_DIR)/inputs.sha256,$(RTL) tools/synth.tcl $(SDC_FUNC)))

$(SYNTH_DIR)/mlb.v: $(SYNTH_DIR)/inputs.sha256
	@start=$$(date +%s); \
	$(call synthesize,$(SYNTH_DIR),$(SDC_FUNC),$(RTL)) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/stage_times.txt

synth: $(SYNTH_DIR)/mlb.v

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps and grid
# ----------------------------------------------------------------------------

$(eval $(call content,$(FLOOR_DIR)/1_inputs.sha256,$(SYNTH_DIR)/mlb.v flow/1_floorplan.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(FLOOR_DIR)/1_floorplan.odb: $(FLOOR_DIR)/1_inputs.sha256
	$(call layout_stage,floorplan,flow/1_floorplan.tcl,$(FLOOR_DIR)/1_floorplan.log)

$(eval $(call content,$(FLOOR_DIR)/2_inputs.sha256,$(FLOOR_DIR)/1_floorplan.odb flow/2_macros.tcl $(FLOW_LIBS)))
$(FLOOR_DIR)/2_macros.odb: $(FLOOR_DIR)/2_inputs.sha256
	$(call layout_stage,macros,flow/2_macros.tcl,$(FLOOR_DIR)/2_macros.log)

$(eval $(call content,$(FLOOR_DIR)/3_inputs.sha256,$(FLOOR_DIR)/2_macros.odb flow/3_pins.tcl $(FLOW_LIBS)))
$(FLOOR_DIR)/3_pins.odb: $(FLOOR_DIR)/3_inputs.sha256
	$(call layout_stage,pins,flow/3_pins.tcl,$(FLOOR_DIR)/3_pins.log)

$(eval $(call content,$(FLOOR_DIR)/4_inputs.sha256,$(FLOOR_DIR)/3_pins.odb flow/4_grid.tcl $(FLOW_LIBS)))
$(FLOOR_DIR)/4_grid.odb: $(FLOOR_DIR)/4_inputs.sha256
	$(call layout_stage,grid,flow/4_grid.tcl,$(FLOOR_DIR)/4_grid.log)

floorplan: $(FLOOR_DIR)/1_floorplan.odb
macros:    $(FLOOR_DIR)/2_macros.odb
pins:      $(FLOOR_DIR)/3_pins.odb
grid:      $(FLOOR_DIR)/4_grid.odb

# ----------------------------------------------------------------------------
# Scan swap, global placement and chain stitching
# ----------------------------------------------------------------------------

$(eval $(call content,$(SCAN_DIR)/5_inputs.sha256,$(FLOOR_DIR)/4_grid.odb flow/5_scan_swap.tcl $(FLOW_LIBS)))
$(SCAN_DIR)/5_scan_swap.odb: $(SCAN_DIR)/5_inputs.sha256
	$(call layout_stage,scan,flow/5_scan_swap.tcl,$(SCAN_DIR)/5_scan_swap.log)

$(eval $(call content,$(PLACE_DIR)/6_inputs.sha256,$(SCAN_DIR)/5_scan_swap.odb flow/6_global.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(PLACE_DIR)/6_global.odb: $(PLACE_DIR)/6_inputs.sha256
	$(call layout_stage,global,flow/6_global.tcl,$(PLACE_DIR)/6_global.log)

$(eval $(call content,$(SCAN_DIR)/7_inputs.sha256,$(PLACE_DIR)/6_global.odb flow/7_stitch.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(SCAN_DIR)/7_stitch.odb: $(SCAN_DIR)/7_inputs.sha256
	$(call layout_stage,stitch,flow/7_stitch.tcl,$(SCAN_DIR)/7_stitch.log)

scan:   $(SCAN_DIR)/5_scan_swap.odb
global: $(PLACE_DIR)/6_global.odb
stitch: $(SCAN_DIR)/7_stitch.odb

# ----------------------------------------------------------------------------
# Detailed placement, timing and picture
# ----------------------------------------------------------------------------

$(eval $(call content,$(PLACE_DIR)/8_inputs.sha256,$(SCAN_DIR)/7_stitch.odb flow/8_detail.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(PLACE_DIR)/8_detail.odb: $(PLACE_DIR)/8_inputs.sha256
	$(call layout_stage,place,flow/8_detail.tcl,$(PLACE_DIR)/8_detail.log)

$(PLACE_DIR)/mlb.def $(PLACE_DIR)/mlb.v: $(PLACE_DIR)/8_detail.odb

$(eval $(call content,$(TIMING_DIR)/inputs.sha256,$(PLACE_DIR)/8_detail.odb flow/9_timing.tcl $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)))
$(TIMING_DIR)/func.summary.rpt $(TIMING_DIR)/shift.summary.rpt &: $(TIMING_DIR)/inputs.sha256
	$(call layout_stage,timing_func,flow/9_timing.tcl,$(TIMING_DIR)/func.log,TIMING_MODE=func)
	$(call layout_stage,timing_shift,flow/9_timing.tcl,$(TIMING_DIR)/shift.log,TIMING_MODE=shift)

$(PLACE_DIR)/mlb.png: $(PLACE_DIR)/mlb.def flow/image.tcl
	IMAGE_DEF=$(PLACE_DIR)/mlb.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/image.tcl 2>&1 | tee $(PLACE_DIR)/image.log

place:  $(PLACE_DIR)/8_detail.odb
timing: $(TIMING_DIR)/func.summary.rpt $(TIMING_DIR)/shift.summary.rpt
image:  $(PLACE_DIR)/mlb.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow through global placement, stitching and legalization, then the
# checks in both modes: unconstrained endpoints, names that match nothing,
# illegal macros or cells and open supplies. Any of them fails the target.
$(CHECK_DIR)/place.passed: $(PLACE_DIR)/8_detail.odb flow/checks.tcl $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_SDC=$(SDC_FUNC) CHECK_LEGAL=1 \
	    $(call run_layout,flow/checks.tcl) 2>&1 | tee $(CHECK_DIR)/place_func.log
	CHECK_DB=$< CHECK_SDC=$(SDC_SHIFT) CHECK_LEGAL=1 \
	    $(call run_layout,flow/checks.tcl) 2>&1 | tee $(CHECK_DIR)/place_shift.log
	touch $@

ci-flow: $(CHECK_DIR)/place.passed check-floorplan

# ----------------------------------------------------------------------------
# Equivalence of the placed, stitched netlist with the RTL
# ----------------------------------------------------------------------------

# The checker needs the real path of the build folder, since build may be a
# link.
EQUIVALENCE_DIR = $(realpath $(BUILD_DIR))/equivalence

equivalence-check: $(PLACE_DIR)/mlb.v $(SYNTH_DIR)/mlb.v
	$(call equivalence,$(EQUIVALENCE_DIR),$(realpath $(PLACE_DIR)/mlb.v),$(realpath $(RTL)),$(EQUIVALENCE_LIBS),$(realpath $(SYNTH_DIR)/hints))

$(SCAN_DIR)/mlb.v $(SCAN_DIR)/mlb.def: $(SCAN_DIR)/7_stitch.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow flow

check-floorplan: $(PLACE_DIR)/mlb.def scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) $(PLACE_DIR)/mlb.def

# A damaged copy of the placed DEF must fail: one data macro turned on its
# side. The target passes only if the check fails on it.
check-floorplan-selftest: $(PLACE_DIR)/mlb.def scripts/check_floorplan.py
	@mkdir -p $(CHECK_DIR)
	sed -E '/u_data_ram\\\[3\\\]\.u_macro fakeregfile/s/\( ([0-9]+) ([0-9]+) \) (N|FN)/( \1 \2 ) E/' $< > $(CHECK_DIR)/damaged.def
	@if cmp -s $< $(CHECK_DIR)/damaged.def; then echo "the damage was not applied"; exit 1; fi
	@if $(CHECK_FLOORPLAN) $(CHECK_DIR)/damaged.def; then \
	    echo "check_floorplan passed a damaged DEF"; exit 1; \
	else \
	    echo "check_floorplan failed on the damaged DEF, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH_DIR  := $(BUILD_DIR)/bench
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
PERIOD_NS  := 0.8889

# Verilator build and every run; a run passes when its last line is
# BENCH PASS
bench: tb/files.f $(RTL) tb/mlb_tb.sv tb/mlb_tb_port_scheduler.sv
	@mkdir -p $(BENCH_DIR)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mlb_tb \
	    -f tb/files.f --Mdir $(BENCH_DIR)/verilator -j 8 -o mlb_tb > $(BENCH_DIR)/verilator_build.log 2>&1
	@failed=0; for run in $(BENCH_RUNS); do \
	    $(BENCH_DIR)/verilator/mlb_tb +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -1); echo "$$run: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# Every run in the four-state simulator, then the reset runs from three
# random start states of the block
bench-four-state: tb/files.f $(RTL) tb/mlb_tb.sv tb/mlb_tb_port_scheduler.sv
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; for run in $(BENCH_RUNS); do \
	    $(call simulate,tb/files.f,mlb_tb,1,$(BENCH_DIR)/cache,+test=$$run +period_ns=$(PERIOD_NS)) \
	        > $(BENCH_DIR)/logs/four_state_$$run.log 2>&1; \
	    last=$$(tail -1 $(BENCH_DIR)/logs/four_state_$$run.log); echo "$$run: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	for seed in 1 2 3; do for run in resets_alone resets_together; do \
	    $(call simulate_random,tb/files.f,mlb_tb,$$seed,$(BENCH_DIR)/cache,+test=$$run +period_ns=$(PERIOD_NS)) \
	        > $(BENCH_DIR)/logs/random_$${seed}_$$run.log 2>&1; \
	    last=$$(tail -1 $(BENCH_DIR)/logs/random_$${seed}_$$run.log); echo "$$run from random start $$seed: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; done; exit $$failed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/mlb.toml
SIGNOFF_ONLY   ?= lock,design,bench,mutants

# Each partial run has its own folder, since a run empties its folder
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) -j 8 \
	    --out $(BUILD_DIR)/signoff/function-$(subst $(comma),-,$(SIGNOFF_ONLY))

# Constraints and taps of the placed design, in every mode and corner
signoff-early: $(PLACE_DIR)/mlb.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/mlb.def

clean:
	rm -rf $(SYNTH_DIR) $(FLOOR_DIR) $(SCAN_DIR) $(PLACE_DIR) $(TIMING_DIR) $(CHECK_DIR) \
	       $(BUILD_DIR)/equivalence $(BUILD_DIR)/stage_times.txt
