# ============================================================================
# fast_bench.mk    Cases and bench checks of the 1.25 GHz grade
# ============================================================================

# Included after fast.mk: FAST_SRC, FAST_DIR, METAL_SRC, METAL_DIR,
# FAST_PERIOD and PYTHON must be set.

.PHONY: fast-cases-patch fast-cases-check fast-case-diff fast-case-diff-selftest fast-bench-1.3 fast-reset-12

# ----------------------------------------------------------------------------
# Case patch
# ----------------------------------------------------------------------------

# The case patch is written from the model patches of 1.1, 1.3 and the
# grade, against the cases of 1.3; the check regenerates it and compares.
fast-cases-patch: eco/model.patch eco/1.3/model.patch eco/1.4/model.patch eco/cases.patch eco/1.3/cases.patch \
        scripts/eco_cases.py
	$(PYTHON) scripts/eco_cases.py --release 1.4

fast-cases-check:
	$(PYTHON) scripts/eco_cases.py --release 1.4 --check

# ----------------------------------------------------------------------------
# Case words against release 1.3
# ----------------------------------------------------------------------------

FAST_CASE_DIFF     := $(FAST_DIR)/case_diff
CASE_DIFF           = $(PYTHON) scripts/case_diff.py --old $(METAL_SRC)/tests/cases --model $(FAST_SRC)/model

fast-case-diff: $(FAST_SRC)/applied $(METAL_SRC)/applied scripts/case_diff.py
	$(CASE_DIFF) --new $(FAST_SRC)/tests/cases

# One copy of the grade's cases has the ID read of axi expect 0x4D4C4232,
# and another a record cut short. The target passes only if the real cases
# pass and each copy fails for its own damage.
fast-case-diff-selftest: fast-case-diff
	@rm -rf $(FAST_CASE_DIFF) && mkdir -p $(FAST_CASE_DIFF)
	cp -r $(FAST_SRC)/tests/cases $(FAST_CASE_DIFF)/word
	sed -i '0,/^400004d4c4231ffffffff00000000000$$/s//400004d4c4232ffffffff00000000000/' $(FAST_CASE_DIFF)/word/axi.stim.hex
	@[ "$$(diff $(FAST_SRC)/tests/cases/axi.stim.hex $(FAST_CASE_DIFF)/word/axi.stim.hex | grep -c '^>')" = 1 ] || \
	    { echo "the damage did not change exactly one word"; exit 1; }
	@if $(CASE_DIFF) --new $(FAST_CASE_DIFF)/word > $(FAST_CASE_DIFF)/word.log; then \
	    echo "case_diff passed a case with a changed word"; exit 1; \
	fi
	@grep '^FAIL: axi.stim.hex word [0-9]* (read of 0x0000): .*, from no change of the grade$$' $(FAST_CASE_DIFF)/word.log || \
	    { echo "the changed word was not reported"; exit 1; }
	cp -r $(FAST_SRC)/tests/cases $(FAST_CASE_DIFF)/cut
	sed -i '3s/.$$//' $(FAST_CASE_DIFF)/cut/reload.expect.hex
	@if $(CASE_DIFF) --new $(FAST_CASE_DIFF)/cut > $(FAST_CASE_DIFF)/cut.log; then \
	    echo "case_diff passed a case with a record cut short"; exit 1; \
	fi
	@grep '^FAIL: .*reload.expect.hex: record 2 is not a word of 32 hex digits' $(FAST_CASE_DIFF)/cut.log || \
	    { echo "the record cut short was not reported"; exit 1; }
	@echo "case_diff failed on a changed word and on a record cut short, as it must"

# ----------------------------------------------------------------------------
# Verilator builds of the grade's bench
# ----------------------------------------------------------------------------

# $(call fast_bench_build,DIR,RTL_FOLDER) builds the grade's bench on the RTL
# in RTL_FOLDER into DIR/verilator.
define fast_bench_build
	@mkdir -p $(1)
	sed -e 's#^rtl/#$(2)/#' -e 's#^tb/mlb_tb#$(FAST_SRC)/tb/mlb_tb#' tb/files.f > $(1)/files.f
	@grep -qx '$(FAST_SRC)/tb/mlb_tb.sv' $(1)/files.f && grep -qx '$(2)/mlb_tod.sv' $(1)/files.f && ! grep -q '^rtl/' $(1)/files.f || \
	    { echo "the file list does not hold the grade's bench and the RTL in $(2)"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mlb_tb \
	    -f $(1)/files.f --Mdir $(1)/verilator -j 8 -o mlb_tb > $(1)/build.log 2>&1
endef

# ----------------------------------------------------------------------------
# The grade's bench and cases on the 1.3 RTL
# ----------------------------------------------------------------------------

# Each run below must fail, and its first failure must be the stamp of the
# first copy that the bench times, which 1.3 counts at 0.888889 ns a cycle
# where the grade counts 0.8 ns (design review DR-14).
FAST_BENCH_1_3 := $(FAST_DIR)/bench_1.3
FAST_1_3_RUNS  := workload time_load

FAST_1_3_workload  := [workload]: copy 00100000 (class 0 session 0 length 64 sequence 0 original 48 port 0): stamp time 177 ns is outside the time window at its intake in cycle 277
FAST_1_3_time_load := [time]: copy 00d00000 (class 0 session 3 length 64 sequence 0 original 64 port 3): stamp time 1000000000208 ns is outside the time window at its intake in cycle 6927

fast-bench-1.3: $(FAST_SRC)/applied $(METAL_SRC)/applied tb/files.f
	$(call fast_bench_build,$(FAST_BENCH_1_3),$(METAL_SRC)/rtl)
	@failed=0; for run in $(FAST_1_3_RUNS); do \
	    case $$run in $(foreach run,$(FAST_1_3_RUNS),($(run)) expected='$(FAST_1_3_$(run))';;) esac; \
	    log=$(FAST_BENCH_1_3)/$$run.log; \
	    $(FAST_BENCH_1_3)/verilator/mlb_tb +test=$$run +cases=$(FAST_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD) > $$log 2>&1; \
	    grep -E '^(case|FAIL|BENCH)' $$log; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    first=$$(grep -m1 '^FAIL' $$log | sed -e 's/^FAIL [0-9.]* ns //'); \
	    if [ "$$last" != "BENCH FAIL" ]; then echo "the 1.3 RTL passed the run $$run"; failed=1; \
	    elif [ "$$first" != "$$expected" ]; then echo "the run $$run did not fail first at: $$expected"; failed=1; \
	    else echo "the 1.3 RTL fails the run $$run at the stamp check, as it must"; fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Reset sweep with the released tod_load_ready allowance
# ----------------------------------------------------------------------------

# With the released 12 cycles the run resets_alone must fail first at the
# tod_load_ready check of the crossing sweeps, and with the allowance
# derived from the periods it must pass (design review DR-16).
FAST_RESET_12      := $(FAST_DIR)/reset_12
FAST_RESET_12_FAIL := [crossings]: tod_load_ready high while the core is in reset or clearing

fast-reset-12: $(FAST_SRC)/applied tb/files.f
	$(call fast_bench_build,$(FAST_RESET_12),$(FAST_SRC)/rtl)
	@log=$(FAST_RESET_12)/released.log; \
	$(FAST_RESET_12)/verilator/mlb_tb +test=resets_alone +cases=$(FAST_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD) \
	    +released_tod_refusal > $$log 2>&1; \
	grep -E '^(allowances|case|FAIL|BENCH)' $$log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	first=$$(grep -m1 '^FAIL' $$log | sed -e 's/^FAIL [0-9.]* ns //'); \
	if [ "$$last" != "BENCH FAIL" ]; then echo "the reset sweep passed with the released allowance"; exit 1; fi; \
	if [ "$$first" != '$(FAST_RESET_12_FAIL)' ]; then echo "the reset sweep did not fail first at: $(FAST_RESET_12_FAIL)"; exit 1; fi
	@log=$(FAST_RESET_12)/derived.log; \
	$(FAST_RESET_12)/verilator/mlb_tb +test=resets_alone +cases=$(FAST_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD) > $$log 2>&1; \
	grep -E '^(allowances|FAIL|BENCH)' $$log; \
	[ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || { echo "the reset sweep failed with the derived allowance"; exit 1; }
	@echo "the reset sweep fails at the tod_load_ready check with the released 12 cycles and passes with the derived allowance, as it must"

# ----------------------------------------------------------------------------
# The grade's bench in the four-state simulator
# ----------------------------------------------------------------------------

.PHONY: fast-bench-four-state

# Every run of the grade's design description, four-state from X, on the
# grade's sources and cases
FAST_FOUR_STATE := $(FAST_DIR)/bench_four_state
FAST_BENCH_RUNS  = $(shell $(PYTHON) -c "import json; print(' '.join(a.split()[0].split('=')[1] for a in json.load(open('$(FAST_SRC)/design.json'))['bench']['plusargs']))")

fast-bench-four-state: $(FAST_SRC)/applied
	@mkdir -p $(FAST_FOUR_STATE)
	sed -e 's#^rtl/#$(FAST_SRC)/rtl/#' -e 's#^tb/mlb_tb#$(FAST_SRC)/tb/mlb_tb#' tb/files.f > $(FAST_FOUR_STATE)/files.f
	@! grep -q '^rtl/\|^tb/mlb_tb' $(FAST_FOUR_STATE)/files.f || { echo "the file list does not hold the grade's sources"; exit 1; }
	@failed=0; for run in $(FAST_BENCH_RUNS); do \
	    $(call simulate,$(FAST_FOUR_STATE)/files.f,mlb_tb,1,$(FAST_FOUR_STATE)/cache,+test=$$run +cases=$(FAST_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD)) \
	        > $(FAST_FOUR_STATE)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(FAST_FOUR_STATE)/$$run.log | tail -1); echo "$$run: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
