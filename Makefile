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
export LEVEL        ?= mlb

RTL        ?= $(sort $(wildcard rtl/*.sv))
OPENROAD   ?= openroad
PYTHON     ?= python3
FLOW_LIBS  := flow/libraries.tcl flow/levels/$(LEVEL).tcl

# A level with spare cells places them in a stage of their own before
# global placement.
SPARES := $(shell grep -Eq '^set spare_rows +[1-9]' flow/levels/$(LEVEL).tcl && echo 1)

SYNTH_DIR  := $(BUILD_DIR)/synth
FLOOR_DIR  := $(BUILD_DIR)/floorplan
SCAN_DIR   := $(BUILD_DIR)/scan
PLACE_DIR  := $(BUILD_DIR)/place
TIMING_DIR := $(BUILD_DIR)/timing
CHECK_DIR  := $(BUILD_DIR)/checks
CTS_DIR    := $(BUILD_DIR)/cts
GROUTE_DIR := $(BUILD_DIR)/groute
ROUTE_DIR  := $(BUILD_DIR)/route
FINAL_STAGE_DIR := $(BUILD_DIR)/final
FINAL_DIR  := $(FINAL_STAGE_DIR)
CLOCK_LIBS := flow/clock_report.tcl flow/skew_schedule.tcl

# Slow-corner views that the equivalence check reads beside the register files
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: all synth floorplan macros pins grid scan global stitch place timing image cts groute route gds routed-image \
        bench bench-four-state scan-flush scan-flush-selftest scan-flush-damaged \
        four-state-reset four-state-reset-selftest four-state-reset-damaged check-targets check-targets-selftest \
        clock-slew clock-slew-selftest clock-tree-report path-report signoff signoff-layout signoff-release ci-flow equivalence-check check-floorplan check-floorplan-selftest signoff-function signoff-early \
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
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2); echo "SESSIONS=$(SESSIONS)"; echo "LEVEL=$(LEVEL)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(call layout_stage,NAME,SCRIPT,LOG[,VARIABLES]) runs one layout script and
# notes its time. The script's status is kept, since tee would hide it.
define layout_stage
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(4) $(call run_layout,$(2)) 2>&1 | tee $(3); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/stage_times.txt; \
	exit $$status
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

$(eval $(call content,$(FLOOR_DIR)/3_inputs.sha256,$(FLOOR_DIR)/2_macros.odb flow/3_pins.tcl $(FLOW_LIBS) $(wildcard flow/pins/*.tcl)))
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

$(eval $(call content,$(SCAN_DIR)/spares_inputs.sha256,$(SCAN_DIR)/5_scan_swap.odb flow/5_spares.tcl $(FLOW_LIBS)))
$(SCAN_DIR)/5_spares.odb: $(SCAN_DIR)/spares_inputs.sha256
	$(call layout_stage,spares,flow/5_spares.tcl,$(SCAN_DIR)/5_spares.log)

GLOBAL_SOURCE := $(SCAN_DIR)/$(if $(SPARES),5_spares.odb,5_scan_swap.odb)

$(eval $(call content,$(PLACE_DIR)/6_inputs.sha256,$(GLOBAL_SOURCE) flow/6_global.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(PLACE_DIR)/6_global.odb $(PLACE_DIR)/start.def &: $(PLACE_DIR)/6_inputs.sha256
	$(call layout_stage,global,flow/6_global.tcl,$(PLACE_DIR)/6_global.log,GLOBAL_SOURCE=$(GLOBAL_SOURCE))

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
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

# $(call stage_timing,NAME,DATABASE,PARASITICS,DIR) times one stage in both
# modes at SS and FF; PARASITICS is placement, global_routing or a SPEF file.
define stage_timing
	$(call layout_stage,$(1)_func,flow/stage_timing.tcl,$(4)/func.log,TIMING_MODE=func TIMING_DB=$(2) TIMING_PARASITICS=$(3) TIMING_DIR=$(4))
	$(call layout_stage,$(1)_shift,flow/stage_timing.tcl,$(4)/shift.log,TIMING_MODE=shift TIMING_DB=$(2) TIMING_PARASITICS=$(3) TIMING_DIR=$(4))
endef

$(eval $(call content,$(CTS_DIR)/10_inputs.sha256,$(PLACE_DIR)/8_detail.odb flow/10_cts.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC)))
$(CTS_DIR)/10_cts.odb: $(CTS_DIR)/10_inputs.sha256
	$(call layout_stage,cts,flow/10_cts.tcl,$(CTS_DIR)/10_cts.log)

$(eval $(call content,$(CTS_DIR)/timing_inputs.sha256,$(CTS_DIR)/10_cts.odb flow/stage_timing.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)))
$(CTS_DIR)/timing/func.summary.rpt $(CTS_DIR)/timing/shift.summary.rpt &: $(CTS_DIR)/timing_inputs.sha256
	$(call stage_timing,cts_timing,$(CTS_DIR)/10_cts.odb,placement,$(CTS_DIR)/timing)

cts: $(CTS_DIR)/timing/func.summary.rpt $(CTS_DIR)/timing/shift.summary.rpt

$(eval $(call content,$(GROUTE_DIR)/11_inputs.sha256,$(CTS_DIR)/10_cts.odb flow/11_groute.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC)))
$(GROUTE_DIR)/11_groute.odb: $(GROUTE_DIR)/11_inputs.sha256
	$(call layout_stage,groute,flow/11_groute.tcl,$(GROUTE_DIR)/11_groute.log)

$(GROUTE_DIR)/mlb.def: $(GROUTE_DIR)/11_groute.odb

$(eval $(call content,$(GROUTE_DIR)/timing_inputs.sha256,$(GROUTE_DIR)/11_groute.odb flow/stage_timing.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)))
$(GROUTE_DIR)/timing/func.summary.rpt $(GROUTE_DIR)/timing/shift.summary.rpt &: $(GROUTE_DIR)/timing_inputs.sha256
	$(call stage_timing,groute_timing,$(GROUTE_DIR)/11_groute.odb,global_routing,$(GROUTE_DIR)/timing)

# The router draws no picture, so openroad routes the DEF again on its own
# and dumps its congestion map, which a script draws.
$(GROUTE_DIR)/congestion.png: $(GROUTE_DIR)/mlb.def flow/congestion_image.tcl scripts/congestion_png.py
	IMAGE_DEF=$(GROUTE_DIR)/mlb.def IMAGE_CSV=$(GROUTE_DIR)/congestion.csv QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -exit flow/congestion_image.tcl 2>&1 | tee $(GROUTE_DIR)/congestion_image.log
	$(PYTHON) scripts/congestion_png.py --scale 4 $(GROUTE_DIR)/congestion.csv $@ | tee -a $(GROUTE_DIR)/congestion_image.log

groute: $(GROUTE_DIR)/timing/func.summary.rpt $(GROUTE_DIR)/timing/shift.summary.rpt $(GROUTE_DIR)/congestion.png

$(eval $(call content,$(ROUTE_DIR)/12_inputs.sha256,$(GROUTE_DIR)/11_groute.odb $(GROUTE_DIR)/mlb.guide flow/12_droute.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(ROUTE_DIR)/12_droute.odb: $(ROUTE_DIR)/12_inputs.sha256
	$(call layout_stage,route,flow/12_droute.tcl,$(ROUTE_DIR)/12_droute.log)

$(GROUTE_DIR)/mlb.guide: $(GROUTE_DIR)/11_groute.odb

# The nets that detailed routing left with violations lose their wires and
# are routed again on the routed database.
$(eval $(call content,$(ROUTE_DIR)/eco_inputs.sha256,$(ROUTE_DIR)/12_droute.odb flow/12_eco.tcl $(FLOW_LIBS) $(SDC_FUNC)))
$(ROUTE_DIR)/12_eco.odb: $(ROUTE_DIR)/eco_inputs.sha256
	$(call layout_stage,route_eco,flow/12_eco.tcl,$(ROUTE_DIR)/12_eco.log)

# The buffers beside the register file clock pins are resized on extracted
# wires where the pins miss their schedule, and their nets routed again.
$(eval $(call content,$(ROUTE_DIR)/trim_inputs.sha256,$(ROUTE_DIR)/12_eco.odb flow/12_trim.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC)))
$(ROUTE_DIR)/12_trim.odb: $(ROUTE_DIR)/trim_inputs.sha256
	$(call layout_stage,route_trim,flow/12_trim.tcl,$(ROUTE_DIR)/12_trim.log)

FINAL_SOURCE := $(ROUTE_DIR)/12_trim.odb

# The released layout is always written to FINAL_STAGE_DIR. FINAL_DIR names
# the layout that the timing, GDS, picture and report targets read, which
# the ECO's targets set to their own folder.
$(eval $(call content,$(FINAL_STAGE_DIR)/13_inputs.sha256,$(FINAL_SOURCE) flow/13_final.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC)))
$(FINAL_STAGE_DIR)/mlb.odb $(FINAL_STAGE_DIR)/mlb.def $(FINAL_STAGE_DIR)/mlb.v $(FINAL_STAGE_DIR)/mlb.spef &: $(FINAL_STAGE_DIR)/13_inputs.sha256
	$(call layout_stage,final,flow/13_final.tcl,$(FINAL_STAGE_DIR)/13_final.log,FINAL_SOURCE=$(FINAL_SOURCE))

$(eval $(call content,$(FINAL_DIR)/timing_inputs.sha256,$(FINAL_DIR)/mlb.odb $(FINAL_DIR)/mlb.spef flow/stage_timing.tcl $(CLOCK_LIBS) $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)))
$(FINAL_DIR)/timing/func.summary.rpt $(FINAL_DIR)/timing/shift.summary.rpt &: $(FINAL_DIR)/timing_inputs.sha256
	$(call stage_timing,final_timing,$(FINAL_DIR)/mlb.odb,$(FINAL_DIR)/mlb.spef,$(FINAL_DIR)/timing)

route: $(FINAL_DIR)/mlb.def $(FINAL_DIR)/timing/func.summary.rpt $(FINAL_DIR)/timing/shift.summary.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the DEF with the technology and cell LEFs that a run-time
# technology file names, relative to the DEF's folder, and merges the cell
# GDS. The register files have no GDS, so their cells may stay empty.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)

$(FINAL_DIR)/mlb.gds: $(FINAL_DIR)/mlb.def $(FINAL_DIR)/klayout.lyt $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=mlb \
	    -rd in_def=$(FINAL_DIR)/mlb.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FINAL_DIR)/gds.log

gds: $(FINAL_DIR)/mlb.gds

# Picture of the routed block without its supply nets
$(FINAL_DIR)/mlb.png: $(FINAL_DIR)/mlb.def flow/image.tcl
	IMAGE_ROUTED=1 IMAGE_DEF=$(FINAL_DIR)/mlb.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 || { tail -20 $(FINAL_DIR)/image.log; exit 1; }

routed-image: $(FINAL_DIR)/mlb.png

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

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow flow --level $(LEVEL) \
                      --start-def $(PLACE_DIR)/start.def

check-floorplan: $(PLACE_DIR)/mlb.def $(PLACE_DIR)/start.def scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) $(PLACE_DIR)/mlb.def

# A damaged copy of the placed DEF must fail: one data macro turned on its
# side. The target passes only if the check fails on it.
check-floorplan-selftest: $(PLACE_DIR)/mlb.def $(PLACE_DIR)/start.def scripts/check_floorplan.py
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
# Scan shift flush of a netlist
# ----------------------------------------------------------------------------

# SCAN_NETLIST is the placed netlist until a routed one takes its place. The
# targets read it as it is and never run the layout that writes it.
SCAN_NETLIST ?= $(PLACE_DIR)/mlb.v
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
CELL_MODELS  := $(SCAN_SIM_DIR)/cells.v
# A level whose RTL instantiates other cells names their models in
# EXTRA_CELL_MODELS.
EXTRA_CELL_MODELS ?=
SCAN_MODELS  := $(CELL_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/ICGx1_ASAP7_75t_SL.sv tb/macros/fakeregfile_128x64.sv \
                tb/macros/fakeregfile_64x64.sv $(PLATFORM_DIR)/verilog/stdcell/empty.v $(EXTRA_CELL_MODELS)
TRACE_CHAINS  = $(PYTHON) scripts/scan_chains.py $(addprefix --cell-model ,$(SCAN_MODELS))

# Damage of the self-test: one flop near the middle of chain 7 is left out
SCAN_BROKEN_CHAIN := 7
SCAN_BROKEN_FLOP  := 400

# Cell models from the typical Liberty of each Vt. The clock gate has no
# function there, so the testbench's own model stands in for it.
CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)

$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"

# $(call logic_only,NETLIST,COPY) leaves out taps, fill and decap cells,
# which have no pins and no function.
define logic_only
	@perl -ne 'print unless /^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$$/' $(1) > $(2)
endef

# $(call scan_flush,NETLIST,DIR,CHAIN_PLUSARGS) traces the chains into
# DIR/chains.f and flushes them with the lengths in CHAIN_PLUSARGS. A fault
# in the trace or a mismatch in the flush fails it.
define scan_flush
	@test -f $(1) || { echo "scan flush: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	$(call logic_only,$(1),$(2)/logic.v)
	@traced=0; $(TRACE_CHAINS) $(2)/logic.v --plusargs $(2)/chains.f > $(2)/chains.log || traced=1; \
	cat $(2)/chains.log; \
	printf '%s\n' $(SCAN_MODELS) $(2)/logic.v tb/mlb_scan_tb.sv > $(2)/files.f; \
	start=$$(date +%s); \
	$(call simulate_netlist,$(2)/files.f,mlb_scan_tb,$(SCAN_SIM_DIR)/cache,-f $(3)) > $(2)/flush.log 2>&1; \
	simulated=$$?; \
	grep -E '^(chain  length| *[0-9]+ +[0-9]+ +[01] |SCAN FLUSH)' $(2)/flush.log; \
	echo "flush of $(1): $$(( $$(date +%s) - start )) s"; \
	[ $$traced = 0 ] && [ $$simulated = 0 ] && grep -qx 'SCAN FLUSH PASS' $(2)/flush.log
endef

scan-flush: $(CELL_MODELS) scripts/scan_chains.py tb/mlb_scan_tb.sv
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_SIM_DIR)/design,$(SCAN_SIM_DIR)/design/chains.f)

# The damaged copy must fail both the trace and the flush, which expects the
# chain lengths of the netlist it was made from. The target passes only if
# the netlist itself passes and its damaged copy fails.
scan-flush-selftest: scan-flush
	@mkdir -p $(SCAN_SIM_DIR)/damaged
	$(TRACE_CHAINS) $(SCAN_SIM_DIR)/design/logic.v --bypass $(SCAN_BROKEN_CHAIN) $(SCAN_BROKEN_FLOP) $(SCAN_SIM_DIR)/damaged/mlb.v
	@if cmp -s $(SCAN_SIM_DIR)/design/logic.v $(SCAN_SIM_DIR)/damaged/mlb.v; then echo "the damage was not applied"; exit 1; fi
	@if $(MAKE) --no-print-directory scan-flush-damaged; then \
	    echo "the scan flush passed a damaged netlist"; exit 1; \
	else \
	    echo "the scan flush failed on the damaged netlist, as it must"; \
	fi
	@grep -q "^FAIL chain $(SCAN_BROKEN_CHAIN) " $(SCAN_SIM_DIR)/damaged/flush.log || \
	    { echo "chain $(SCAN_BROKEN_CHAIN) did not fail in the flush"; exit 1; }
	@grep -q "^FAULT 1 scan flops are on no chain" $(SCAN_SIM_DIR)/damaged/chains.log || \
	    { echo "the trace did not find the flop left out"; exit 1; }

scan-flush-damaged:
	$(call scan_flush,$(SCAN_SIM_DIR)/damaged/mlb.v,$(SCAN_SIM_DIR)/damaged,$(SCAN_SIM_DIR)/design/chains.f)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

RESET_SIM_DIR := $(BUILD_DIR)/reset_sim
RESET_MODELS  := tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv $(EXTRA_CELL_MODELS)
RESET_RTL     ?= $(RTL)

# $(call four_state_reset,DIR,RTL_FILES) runs the reset testbench on the RTL
# from X. It passes on the last line FOUR-STATE RESET PASS alone.
define four_state_reset
	@mkdir -p $(1)
	@printf '%s\n' $(RESET_MODELS) $(2) tb/mlb_reset_tb.sv > $(1)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(1)/files.f,mlb_reset_tb,1,$(1)/cache,) > $(1)/reset.log 2>&1; \
	simulated=$$?; \
	grep -E '^(FAIL|edges checked|FOUR-STATE RESET)' $(1)/reset.log; \
	echo "four-state reset run: $$(( $$(date +%s) - start )) s"; \
	[ $$simulated = 0 ] && grep -qx 'FOUR-STATE RESET PASS' $(1)/reset.log
endef

four-state-reset: $(RESET_RTL) tb/mlb_reset_tb.sv $(RESET_MODELS)
	$(call four_state_reset,$(RESET_SIM_DIR)/design,$(RESET_RTL))

# The damaged copy loses the reset of axil_bvalid, which then stays unknown
# from the start. The target passes only if the RTL passes and the copy fails.
RESET_DAMAGED_RTL := $(addprefix $(RESET_SIM_DIR)/damaged/rtl/,$(notdir $(RESET_RTL)))

four-state-reset-selftest: four-state-reset
	@mkdir -p $(RESET_SIM_DIR)/damaged/rtl
	cp $(RESET_RTL) $(RESET_SIM_DIR)/damaged/rtl/
	sed -i '/^      axil_bvalid        <= 1.b0;$$/d' $(RESET_SIM_DIR)/damaged/rtl/mlb_csr.sv
	@if cmp -s $(filter %/mlb_csr.sv,$(RESET_RTL)) $(RESET_SIM_DIR)/damaged/rtl/mlb_csr.sv; then echo "the damage was not applied"; exit 1; fi
	@if $(MAKE) --no-print-directory four-state-reset-damaged; then \
	    echo "the four-state reset check passed a damaged RTL"; exit 1; \
	else \
	    echo "the four-state reset check failed on the damaged RTL, as it must"; \
	fi
	@grep -q "^FAIL .*axil_bvalid is [01]*x" $(RESET_SIM_DIR)/damaged/reset.log || \
	    { echo "axil_bvalid was not found unknown"; exit 1; }

four-state-reset-damaged:
	$(call four_state_reset,$(RESET_SIM_DIR)/damaged,$(RESET_DAMAGED_RTL))

# ----------------------------------------------------------------------------
# Clock slew and path reports of the final layout
# ----------------------------------------------------------------------------

REPORT_DIR         := $(BUILD_DIR)/reports
REPORT_CORNERS     := slow typical fast
CLOCK_SLEW_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift,$(REPORT_DIR)/clock_slew/$(corner)_$(mode).rpt))
PATH_REPORTS       := $(REPORT_DIR)/paths/slow_func.rpt $(REPORT_DIR)/paths/fast_func.rpt $(REPORT_DIR)/paths/fast_shift.rpt
CHECK_CLOCK_SLEW    = $(PYTHON) scripts/check_clock_slew.py --sdc func=$(SDC_FUNC) --sdc shift=$(SDC_SHIFT)

# Slew at every pin of the clock trees, one corner and mode to a session
$(REPORT_DIR)/clock_slew/%.rpt: $(FINAL_DIR)/mlb.odb $(FINAL_DIR)/mlb.spef flow/clock_slew.tcl $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	CLOCK_SLEW_CORNER=$(word 1,$(subst _, ,$*)) TIMING_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SLEW_REPORT=$@.new \
	    CLOCK_SLEW_DB=$(FINAL_DIR)/mlb.odb CLOCK_SLEW_SPEF=$(FINAL_DIR)/mlb.spef \
	    $(call run_layout,flow/clock_slew.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

clock-slew: $(CLOCK_SLEW_REPORTS) scripts/check_clock_slew.py
	$(CHECK_CLOCK_SLEW) $(CLOCK_SLEW_REPORTS) | tee $(REPORT_DIR)/clock_slew.rpt

# A copy of the slow func report with one flop clock pin at 0.5 ps over the
# limit must fail. The target passes only if the check fails on it.
clock-slew-selftest: $(CLOCK_SLEW_REPORTS) scripts/check_clock_slew.py
	@mkdir -p $(CHECK_DIR)/clock_slew
	awk '!done && $$1 == "pin" && $$3 == "flop" { $$5 = "80.50"; done = 1 } { print }' \
	    $(REPORT_DIR)/clock_slew/slow_func.rpt > $(CHECK_DIR)/clock_slew/slow_func.rpt
	@if cmp -s $(REPORT_DIR)/clock_slew/slow_func.rpt $(CHECK_DIR)/clock_slew/slow_func.rpt; then echo "the damage was not applied"; exit 1; fi
	@if $(CHECK_CLOCK_SLEW) $(CHECK_DIR)/clock_slew/slow_func.rpt $(filter-out %/slow_func.rpt,$(CLOCK_SLEW_REPORTS)) \
	        > $(CHECK_DIR)/clock_slew/check.log; then \
	    echo "check_clock_slew passed a damaged report"; exit 1; \
	else \
	    echo "check_clock_slew failed on the damaged report, as it must"; \
	fi
	@grep -q "^FAIL slow func core_clk: .* (flop) 80.50 ps over" $(CHECK_DIR)/clock_slew/check.log || \
	    { echo "the damaged pin was not reported"; exit 1; }

# Levels, cells, layers and stage delays of the trees at the slow corner
clock-tree-report: $(REPORT_DIR)/clock_slew/slow_func.rpt $(FINAL_DIR)/mlb.def scripts/clock_tree_summary.py
	$(PYTHON) scripts/clock_tree_summary.py --def $(FINAL_DIR)/mlb.def $< | tee $(REPORT_DIR)/clock_tree.rpt

# One-cycle loops and the ten worst endpoints: setup at SS in func, hold at
# FF in both modes
$(REPORT_DIR)/paths/%.rpt: $(FINAL_DIR)/mlb.odb $(FINAL_DIR)/mlb.spef flow/path_report.tcl $(FLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	PATH_CORNER=$(word 1,$(subst _, ,$*)) TIMING_MODE=$(word 2,$(subst _, ,$*)) PATH_REPORT=$@.new \
	    PATH_DB=$(FINAL_DIR)/mlb.odb PATH_SPEF=$(FINAL_DIR)/mlb.spef \
	    $(call run_layout,flow/path_report.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@tail -1 $@.new | grep -qx end || { echo "$@ is cut short"; exit 1; }
	mv $@.new $@

path-report: $(PATH_REPORTS)
	cat $(PATH_REPORTS)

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

# ----------------------------------------------------------------------------
# Whole sign-off and the project's own target scripts
# ----------------------------------------------------------------------------

SIGNOFF_DIR    ?= $(BUILD_DIR)/signoff/full
SIGNOFF_JOBS   ?= 8
SIGNOFF_RECORD ?=

# Releases 1.0 to 1.5 and the deep-buffer derivative, each signed off
# whole. The seven layouts are built one after another, each at its pinned
# thread count, so that each rebuilds to its recorded hashes. Their
# sign-off runs and scripts then go in two lanes side by side, each with
# its own log. The levels that share the top build folder (1.0, 1.1 and
# 1.3) stay in one lane, and release 1.3 follows the 1.2 it reads. The
# grade and release 1.5 compare their LEF with the views of release 1.1,
# so the second lane waits for that level (wait-NAME) before them. Two
# lanes and no more, because three sign-off runs side by side with a
# fourth job ran this machine out of memory. All run, and any failure
# fails the target.
SIGNOFF_LANES     := signoff-layout,signoff-eco,signoff-compact,signoff-metal \
                     signoff-deep,wait-signoff-eco,signoff-fast,signoff-lp
SIGNOFF_LANE_JOBS ?= 7
SIGNOFF_FINISHED  := $(BUILD_DIR)/signoff/finished

signoff:
	$(MAKE) --no-print-directory gds eco compact metal fast lp deep
	@rm -rf $(SIGNOFF_FINISHED) && mkdir -p $(SIGNOFF_FINISHED)
	@pids=(); logs=(); \
	for lane in $(SIGNOFF_LANES); do \
	    log=$(BUILD_DIR)/signoff/lane_$${lane%%,*}.log; logs+=("$$log"); \
	    ( failed=0; for target in $${lane//,/ }; do \
	          if [ "$${target#wait-}" != "$$target" ]; then \
	              while [ ! -e $(SIGNOFF_FINISHED)/$${target#wait-} ]; do sleep 20; done; continue; \
	          fi; \
	          echo "=== $$target"; \
	          $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) || { failed=1; echo "=== $$target FAILED"; }; \
	          touch $(SIGNOFF_FINISHED)/$$target; \
	      done; exit $$failed ) > $$log 2>&1 & pids+=($$!); \
	done; \
	failed=0; \
	for index in "$${!pids[@]}"; do \
	    wait $${pids[$$index]} || failed=1; \
	    cat $${logs[$$index]}; \
	done; \
	grep -h '^=== .* FAILED$$' "$${logs[@]}"; \
	exit $$failed

# Every check of the sign-off command on the GDS, then the scan flush of the
# final netlist, the four-state reset run, the target, clock slew and path
# reports, the registers timed in shift mode, and the hand-off views with
# their read-backs. Every step runs,
# and any failure fails the target.
signoff-layout: gds
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) $(SIGNOFF_RECORD) || failed=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_DIR)/mlb.v || failed=1; \
	$(MAKE) --no-print-directory scan-flush-selftest SCAN_NETLIST=$(FINAL_DIR)/mlb.v || failed=1; \
	$(MAKE) --no-print-directory four-state-reset-selftest || failed=1; \
	$(MAKE) --no-print-directory check-targets || failed=1; \
	$(MAKE) --no-print-directory check-targets-selftest || failed=1; \
	$(MAKE) --no-print-directory clock-slew || failed=1; \
	$(MAKE) --no-print-directory clock-slew-selftest || failed=1; \
	$(MAKE) --no-print-directory shift-coverage || failed=1; \
	$(MAKE) --no-print-directory shift-coverage-selftest || failed=1; \
	$(MAKE) --no-print-directory clock-tree-report || failed=1; \
	$(MAKE) --no-print-directory path-report || failed=1; \
	$(MAKE) --no-print-directory -k -j2 handoff-views || failed=1; \
	$(MAKE) --no-print-directory handoff-selftest || failed=1; \
	$(MAKE) --no-print-directory routed-image || failed=1; \
	exit $$failed

# The release bars of the sign-off command on the GDS, with nothing open
SIGNOFF_RELEASE_DIR ?= $(BUILD_DIR)/signoff/release

signoff-release: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --release --out $(SIGNOFF_RELEASE_DIR)

# Constraints and taps of the placed design, in every mode and corner
signoff-early: $(PLACE_DIR)/mlb.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/mlb.def

clean:
	rm -rf $(SYNTH_DIR) $(FLOOR_DIR) $(SCAN_DIR) $(PLACE_DIR) $(TIMING_DIR) $(CHECK_DIR) \
	       $(CTS_DIR) $(GROUTE_DIR) $(ROUTE_DIR) $(FINAL_DIR) \
	       $(BUILD_DIR)/equivalence $(BUILD_DIR)/stage_times.txt

# ----------------------------------------------------------------------------
# Reports and targets of the final layout
# ----------------------------------------------------------------------------

include mk/reports.mk
include mk/handoff.mk
include mk/eco.mk
include mk/spares.mk
include mk/pictures.mk
include mk/compact.mk
include mk/metal.mk
include mk/metal_bench.mk
include mk/fast.mk
include mk/fast_bench.mk
include mk/lp.mk
include mk/lp_bench.mk
include mk/lp_proof.mk
include mk/power.mk
include mk/deep.mk
include mk/deep_bench.mk
include mk/deep_proof.mk
include mk/deep_mutants.mk
include mk/shift.mk
include mk/reserve.mk
