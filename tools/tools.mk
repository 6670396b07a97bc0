# ============================================================================
# tools.mk    Tool commands of the MLB build
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL := gatesyn
ROUTER         := laypnr
SIMULATOR      := poppy
EQUIVALENCE    := eqcheck

TOOL_VERSIONS  := $(SYNTHESIS_TOOL) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE)

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
# ----------------------------------------------------------------------------

synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Simulation: $(call simulate,FILE_LIST,TOP,SEED,CACHE_DIR,PLUSARGS)
# ----------------------------------------------------------------------------

# Four-state, from X. simulate_random starts the design under test from a
# random two-state value of every register, seeded by SEED.
simulate        = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --cache $(4) $(5)
simulate_random = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --cache $(4) \
                      --two-state=random:$(3) --two-state-module mlb $(5)

# Gate level, four-state from X: $(call simulate_netlist,FILE_LIST,TOP,CACHE_DIR,PLUSARGS)
# The cell models written from Liberty carry no time unit, so one is set for
# every element that lacks it.
simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --cache $(3) --timescale 1ns/1ps $(4)

# ----------------------------------------------------------------------------
# Layout: $(call run_layout,SCRIPT)
# ----------------------------------------------------------------------------

# The router takes OpenROAD's Tcl; -exit ends the session at the end of the
# script, and a Tcl error ends it with a non-zero status.
run_layout = $(ROUTER) -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence: $(call equivalence,WORK_DIR,NETLIST,RTL_FILES,LIBERTY_FILES,HINTS)
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below. The
# scan outputs are left out of both designs, since the RTL holds them low
# until the chains are stitched, and scan_en is held at 0. Well taps, which
# have no function and no timing view, are left out of the netlist copy.
EQUIVALENCE_BUDGET_S := 1800

define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	perl -0pi -e 's/^(module mlb\b[^;]*?)\bscan_out\s*,\s*/$$1/ms or s/^(module mlb\b[^;]*?),\s*scan_out\b/$$1/ms;' \
	          -e 's/^(\s*)output(\s+\[15:0\]\s+scan_out;)/$$1wire$$2/m;' \
	          -e 's/^\s*TAPCELL_\w+\s+\S+\s*\(\);\n//mg' $(1)/in/netlist.v
	$(SYNTHESIS_TOOL) ref --top mlb $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3)
	cp -r $(5) $(1)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mlb'"; \
	  echo "verilog_design2_top: 'mlb'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cfg_clk, tod_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "threads: 8"; } > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml
endef
comma := ,

# ----------------------------------------------------------------------------
# Functional ECO: procedures of the router's edit session
# ----------------------------------------------------------------------------

ECO_HOOKS := tools/eco_hooks.tcl
