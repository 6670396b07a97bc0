# ============================================================================
# metal_bench.mk    Release 1.3 cases and bench on release 1.1
# ============================================================================

# Included after eco.mk and metal.mk: ECO_SRC, METAL_SRC, METAL_DIR,
# PERIOD_NS and PYTHON must be set.

.PHONY: metal-cases-patch metal-cases-check metal-bench-1.1

# ----------------------------------------------------------------------------
# Case patch
# ----------------------------------------------------------------------------

# The case patch is written from the model patches of 1.1 and 1.3, against
# the cases of 1.1; the check regenerates it and compares.
metal-cases-patch: eco/model.patch eco/1.3/model.patch eco/cases.patch scripts/eco_cases.py
	$(PYTHON) scripts/eco_cases.py --release 1.3

metal-cases-check:
	$(PYTHON) scripts/eco_cases.py --release 1.3 --check

# ----------------------------------------------------------------------------
# The 1.3 bench and cases on the 1.1 RTL
# ----------------------------------------------------------------------------

# Each run below must fail, and its first failure must be the read that
# 1.1 gets wrong: the first LENGTH_ERRORS read of length_admission (8 for
# the 8 errors that a class threshold of 0 drops), the first LENGTH_ERRORS
# read of length_sessions after its 3 dropped errors, and the first PARAMS
# read of axi, where 1.1 has no metal revision.
METAL_BENCH_1_1 := $(METAL_DIR)/bench_1.1
METAL_1_1_RUNS  := admission length_errors registers

METAL_1_1_admission     := [length_admission]: read of 0240 gave 00000008 response 0, expected 00000000 under mask ffffffff, response 0
METAL_1_1_length_errors := [length_sessions]: read of 0240 gave 00000003 response 0, expected 00000000 under mask ffffffff, response 0
METAL_1_1_registers     := [axi]: read of 0004 gave 00000040 response 0, expected 00000140 under mask ffffffff, response 0

metal-bench-1.1: $(METAL_SRC)/applied $(ECO_SRC)/applied tb/files.f
	@mkdir -p $(METAL_BENCH_1_1)
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/mlb_tb#$(METAL_SRC)/tb/mlb_tb#' tb/files.f > $(METAL_BENCH_1_1)/files.f
	@grep -qx '$(METAL_SRC)/tb/mlb_tb.sv' $(METAL_BENCH_1_1)/files.f && ! grep -q '^rtl/' $(METAL_BENCH_1_1)/files.f || \
	    { echo "the file list does not hold the 1.3 bench and the 1.1 RTL"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mlb_tb \
	    -f $(METAL_BENCH_1_1)/files.f --Mdir $(METAL_BENCH_1_1)/verilator -j 8 -o mlb_tb > $(METAL_BENCH_1_1)/build.log 2>&1
	@failed=0; for run in $(METAL_1_1_RUNS); do \
	    case $$run in $(foreach run,$(METAL_1_1_RUNS),($(run)) expected='$(METAL_1_1_$(run))';;) esac; \
	    log=$(METAL_BENCH_1_1)/$$run.log; \
	    $(METAL_BENCH_1_1)/verilator/mlb_tb +test=$$run +cases=$(METAL_SRC)/tests/cases/ +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    grep -E '^(case|FAIL|BENCH)' $$log; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    first=$$(grep -m1 '^FAIL' $$log | sed -e 's/^FAIL [0-9.]* ns //'); \
	    if [ "$$last" != "BENCH FAIL" ]; then echo "the 1.1 RTL passed the run $$run"; failed=1; \
	    elif [ "$$first" != "$$expected" ]; then echo "the run $$run did not fail first at: $$expected"; failed=1; \
	    else echo "the 1.1 RTL fails the run $$run at its first wrong read, as it must"; fi; \
	done; exit $$failed
