# ============================================================================
# lp_bench.mk    Cases and bench checks of the gated grade
# ============================================================================

# Included after lp.mk: LP_SRC, LP_DIR, FAST_SRC, FAST_DIR, FAST_PERIOD and
# PYTHON must be set.

.PHONY: lp-cases-patch lp-cases-check lp-case-diff lp-case-diff-selftest lp-slice-ends lp-bench-four-state

# ----------------------------------------------------------------------------
# Case patch
# ----------------------------------------------------------------------------

# The case patch is written from the model patches of 1.1, 1.3, 1.4 and
# 1.5, against the cases of the grade; the check regenerates it and
# compares.
lp-cases-patch: eco/model.patch eco/1.3/model.patch eco/1.4/model.patch eco/1.5/model.patch eco/cases.patch \
        eco/1.3/cases.patch eco/1.4/cases.patch scripts/eco_cases.py
	$(PYTHON) scripts/eco_cases.py --release 1.5

lp-cases-check:
	$(PYTHON) scripts/eco_cases.py --release 1.5 --check

# ----------------------------------------------------------------------------
# Case words against release 1.4
# ----------------------------------------------------------------------------

LP_CASE_DIFF     := $(LP_DIR)/case_diff
LP_CASE_DIFF_RUN  = $(PYTHON) scripts/case_diff.py --release 1.5 --old $(FAST_SRC)/tests/cases --model $(LP_SRC)/model

lp-case-diff: $(LP_SRC)/applied $(FAST_SRC)/applied scripts/case_diff.py
	$(LP_CASE_DIFF_RUN) --new $(LP_SRC)/tests/cases

# Three damaged copies of the cases: the first ID read of axi expects
# 0x4D4C4232, a record of reload is cut short, and the second copy of
# quarter_load waits 7 idle cycles instead of 6. The target passes only if
# the real cases pass and each copy fails for its own damage.
lp-case-diff-selftest: lp-case-diff
	@rm -rf $(LP_CASE_DIFF) && mkdir -p $(LP_CASE_DIFF)
	cp -r $(LP_SRC)/tests/cases $(LP_CASE_DIFF)/word
	sed -i '0,/^400004d4c4231ffffffff00000000000$$/s//400004d4c4232ffffffff00000000000/' $(LP_CASE_DIFF)/word/axi.stim.hex
	@[ "$$(diff $(LP_SRC)/tests/cases/axi.stim.hex $(LP_CASE_DIFF)/word/axi.stim.hex | grep -c '^>')" = 1 ] || \
	    { echo "the damage did not change exactly one word"; exit 1; }
	@if $(LP_CASE_DIFF_RUN) --new $(LP_CASE_DIFF)/word > $(LP_CASE_DIFF)/word.log; then \
	    echo "case_diff passed a case with a changed word"; exit 1; \
	fi
	@grep '^FAIL: axi.stim.hex word [0-9]* (read of 0x0000): .*, from no change of release 1.5$$' $(LP_CASE_DIFF)/word.log || \
	    { echo "the changed word was not reported"; exit 1; }
	cp -r $(LP_SRC)/tests/cases $(LP_CASE_DIFF)/cut
	sed -i '3s/.$$//' $(LP_CASE_DIFF)/cut/reload.expect.hex
	@if $(LP_CASE_DIFF_RUN) --new $(LP_CASE_DIFF)/cut > $(LP_CASE_DIFF)/cut.log; then \
	    echo "case_diff passed a case with a record cut short"; exit 1; \
	fi
	@grep '^FAIL: .*reload.expect.hex: record 2 is not a word of 32 hex digits' $(LP_CASE_DIFF)/cut.log || \
	    { echo "the record cut short was not reported"; exit 1; }
	cp -r $(LP_SRC)/tests/cases $(LP_CASE_DIFF)/gap
	sed -i '0,/^100060434801b8000e80000800000000$$/s//100070434801b8000e80000800000000/' $(LP_CASE_DIFF)/gap/quarter_load.stim.hex
	@[ "$$(diff $(LP_SRC)/tests/cases/quarter_load.stim.hex $(LP_CASE_DIFF)/gap/quarter_load.stim.hex | grep -c '^>')" = 1 ] || \
	    { echo "the damage did not change exactly one gap"; exit 1; }
	@if $(LP_CASE_DIFF_RUN) --new $(LP_CASE_DIFF)/gap > $(LP_CASE_DIFF)/gap.log; then \
	    echo "case_diff passed a quarter_load with a longer gap"; exit 1; \
	fi
	@grep -x 'FAIL: quarter_load.stim.hex is not the file that the model of release 1.5 writes' $(LP_CASE_DIFF)/gap.log && \
	    grep -x 'FAIL: quarter_load: 1260 beats in 5041 cycles, not one in 4' $(LP_CASE_DIFF)/gap.log || \
	    { echo "the longer gap was not reported"; exit 1; }
	@echo "case_diff failed on a changed word, on a record cut short and on a longer gap, as it must"

# ----------------------------------------------------------------------------
# Verilator builds of the gated grade's bench
# ----------------------------------------------------------------------------

# $(call lp_bench_build,DIR,RTL_FOLDER) builds the bench and file list of
# the gated grade on the RTL in RTL_FOLDER into DIR/verilator.
define lp_bench_build
	@mkdir -p $(1)
	sed -e 's#^rtl/#$(2)/#' -e 's#^tb/#$(LP_SRC)/tb/#' $(LP_SRC)/tb/files.f > $(1)/files.f
	@grep -qx '$(LP_SRC)/tb/mlb_tb.sv' $(1)/files.f && grep -qx '$(2)/mlb_macro_gate.sv' $(1)/files.f && \
	    ! grep -q '^rtl/\|^tb/' $(1)/files.f || \
	    { echo "the file list does not hold the gated grade's bench and the RTL in $(2)"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mlb_tb \
	    -f $(1)/files.f --Mdir $(1)/verilator -j 8 -o mlb_tb > $(1)/build.log 2>&1
endef

# ----------------------------------------------------------------------------
# Slice ends with the data writes gated per slice
# ----------------------------------------------------------------------------

# In the damaged copy a data macro is clocked and written only when the beat
# holds bytes for its slice, so the slices past a copy's last byte keep the
# bytes of the 64-byte copy that last held the cell (design review DR-19).
# The case slice_ends must fail there first at the byte check of the
# loopback, with a byte past the copy's length that is not zero, and pass
# on the real sources. LP_SLICE_CASE=idle, whose copies fill whole cells,
# makes the target fail.
LP_SLICE_ENDS := $(LP_DIR)/slice_ends
LP_SLICE_CASE := slice_ends
LP_SLICE_GATE := admit_valid \& (~admit_last | (admit_length[5:0] == 6'"'"'d0) | (admit_length[5:0] > 6'"'"'(8 * s)))

lp-slice-ends: $(LP_SRC)/applied
	rm -rf $(LP_SLICE_ENDS) && mkdir -p $(LP_SLICE_ENDS)
	cp -r $(LP_SRC)/rtl $(LP_SLICE_ENDS)/rtl
	sed -i -e '/^  mlb_ram_128x64 u_data_ram \[7:0\] (/,/);/s/(admit_valid)/(slice_write)/' \
	    -e '/^  mlb_ram_128x64 u_data_ram \[7:0\] (/i\
	  logic [7:0] slice_write;\
	\
	  for (genvar s = 0; s < 8; s++) begin : g_slice_write\
	    assign slice_write[s] = $(LP_SLICE_GATE);\
	  end\
	' $(LP_SLICE_ENDS)/rtl/mlb_bufmgr.sv
	@[ "$$(diff $(LP_SRC)/rtl/mlb_bufmgr.sv $(LP_SLICE_ENDS)/rtl/mlb_bufmgr.sv | grep -c '^> .*(slice_write),$$')" = 2 ] && \
	    grep -q '^    assign slice_write\[s\] = admit_valid & (~admit_last' $(LP_SLICE_ENDS)/rtl/mlb_bufmgr.sv || \
	    { echo "the data writes of the copy are not gated per slice"; exit 1; }
	$(call lp_bench_build,$(LP_SLICE_ENDS)/damaged,$(LP_SLICE_ENDS)/rtl)
	$(call lp_bench_build,$(LP_SLICE_ENDS)/real,$(LP_SRC)/rtl)
	@log=$(LP_SLICE_ENDS)/damaged.log; \
	$(LP_SLICE_ENDS)/damaged/verilator/mlb_tb +case=$(LP_SLICE_CASE) +cases=$(LP_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD) \
	    > $$log 2>&1; \
	grep -E '^(case|FAIL|BENCH)' $$log | head -4; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	first=$$(grep -m1 '^FAIL' $$log); \
	length=$$(echo "$$first" | sed -n 's/^FAIL [0-9.]* ns \[$(LP_SLICE_CASE)\]: copy [0-9a-f]* (.* length \([0-9]*\) .*) beat [0-9]*: [0-9]* wrong bytes, first byte [0-9]* is [0-9a-f]*, expected 00$$/\1/p'); \
	byte=$$(echo "$$first" | sed -n 's/^FAIL .* wrong bytes, first byte \([0-9]*\) is [0-9a-f]*, expected 00$$/\1/p'); \
	if [ "$$last" != "BENCH FAIL" ]; then echo "$(LP_SLICE_CASE) passed with the data writes gated per slice"; exit 1; fi; \
	if [ -z "$$length" ] || [ -z "$$byte" ] || [ "$$byte" -lt "$$length" ]; then \
	    echo "$(LP_SLICE_CASE) did not fail first at a byte past a copy's length"; exit 1; \
	fi; \
	echo "the copy gated per slice fails $(LP_SLICE_CASE) at byte $$byte of a copy of $$length bytes, as it must"
	@log=$(LP_SLICE_ENDS)/real.log; \
	$(LP_SLICE_ENDS)/real/verilator/mlb_tb +case=$(LP_SLICE_CASE) +cases=$(LP_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD) \
	    > $$log 2>&1; \
	grep -E '^(case|FAIL|run|BENCH)' $$log; \
	[ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || { echo "$(LP_SLICE_CASE) failed on the gated grade's sources"; exit 1; }
	@echo "$(LP_SLICE_CASE) fails with the data writes gated per slice and passes on the gated grade's sources"

# ----------------------------------------------------------------------------
# The gated grade's bench in the four-state simulator
# ----------------------------------------------------------------------------

# Every run of the design description, four-state from X, on the gated
# grade's sources and cases. A run is named by the value of its first
# plusarg, a run name or a list of cases.
LP_FOUR_STATE := $(LP_DIR)/bench_four_state
LP_BENCH_RUNS  = $(PYTHON) -c "import json; print('\n'.join(json.load(open('$(LP_SRC)/design.json'))['bench']['plusargs']))"

lp-bench-four-state: $(LP_SRC)/applied
	@mkdir -p $(LP_FOUR_STATE) && rm -f $(LP_FOUR_STATE)/*.log
	sed -e 's#^#$(LP_SRC)/#' $(LP_SRC)/tb/files.f > $(LP_FOUR_STATE)/files.f
	@grep -qx '$(LP_SRC)/rtl/mlb_macro_gate.sv' $(LP_FOUR_STATE)/files.f || \
	    { echo "the file list does not hold the gated grade's sources"; exit 1; }
	@runs=$$($(LP_BENCH_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no bench runs in $(LP_SRC)/design.json"; exit 1; }; \
	failed=0; while read -r plusargs; do \
	    run=$${plusargs%% *}; run=$${run#*=}; run=$${run//,/-}; \
	    $(call simulate,$(LP_FOUR_STATE)/files.f,mlb_tb,1,$(LP_FOUR_STATE)/cache,$$plusargs +period_ns=$(FAST_PERIOD)) \
	        > $(LP_FOUR_STATE)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(LP_FOUR_STATE)/$$run.log | tail -1); echo "$$run: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done <<< "$$runs"; exit $$failed
