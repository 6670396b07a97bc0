# ============================================================================
# deep_bench.mk    Model, cases and bench checks of the deep buffer
# ============================================================================

# Included after deep.mk: DEEP_SRC, DEEP_DIR, LP_SRC, FAST_PERIOD and PYTHON
# must be set.

.PHONY: deep-model-tests deep-cases-patch deep-cases-check deep-case-diff deep-case-diff-selftest \
        deep-slice-ends deep-select-stalls deep-link-covers deep-link-covers-selftest deep-bench-four-state

# ----------------------------------------------------------------------------
# Model at both depths
# ----------------------------------------------------------------------------

deep-model-tests: $(DEEP_SRC)/applied
	$(PYTHON) $(DEEP_SRC)/tests/test_deep_model.py

# ----------------------------------------------------------------------------
# Case patch
# ----------------------------------------------------------------------------

# The case patch is written from the model patches of 1.1, 1.3, 1.4, 1.5
# and 1.6, against the cases of release 1.5; the check regenerates it and
# compares.
deep-cases-patch: eco/model.patch eco/1.3/model.patch eco/1.4/model.patch eco/1.5/model.patch eco/1.6/model.patch \
        eco/cases.patch eco/1.3/cases.patch eco/1.4/cases.patch eco/1.5/cases.patch scripts/eco_cases.py
	$(PYTHON) scripts/eco_cases.py --release 1.6

deep-cases-check:
	$(PYTHON) scripts/eco_cases.py --release 1.6 --check

# ----------------------------------------------------------------------------
# Case words against release 1.5
# ----------------------------------------------------------------------------

DEEP_CASE_DIFF     := $(DEEP_DIR)/case_diff
DEEP_CASE_DIFF_RUN  = $(PYTHON) scripts/case_diff.py --release 1.6 --old $(LP_SRC)/tests/cases --model $(DEEP_SRC)/model

deep-case-diff: $(DEEP_SRC)/applied $(LP_SRC)/applied scripts/case_diff.py
	$(DEEP_CASE_DIFF_RUN) --new $(DEEP_SRC)/tests/cases

# Three damaged copies of the cases: the first ID read of axi expects
# 0x4D4C4232, a record of deep_stalls is cut short, and the first
# CLASS_THRESH read of write_strobes keeps its release 1.5 word, masked to
# 7 bits. The target passes only if the real cases pass and each copy fails
# for its own damage.
deep-case-diff-selftest: deep-case-diff
	@rm -rf $(DEEP_CASE_DIFF) && mkdir -p $(DEEP_CASE_DIFF)
	cp -r $(DEEP_SRC)/tests/cases $(DEEP_CASE_DIFF)/word
	sed -i '0,/^400004d4c4231ffffffff00000000000$$/s//400004d4c4232ffffffff00000000000/' $(DEEP_CASE_DIFF)/word/axi.stim.hex
	@[ "$$(diff $(DEEP_SRC)/tests/cases/axi.stim.hex $(DEEP_CASE_DIFF)/word/axi.stim.hex | grep -c '^>')" = 1 ] || \
	    { echo "the damage did not change exactly one word"; exit 1; }
	@if $(DEEP_CASE_DIFF_RUN) --new $(DEEP_CASE_DIFF)/word > $(DEEP_CASE_DIFF)/word.log; then \
	    echo "case_diff passed a case with a changed word"; exit 1; \
	fi
	@grep '^FAIL: axi.stim.hex word [0-9]* (read of 0x0000): .*, from no change of release 1.6$$' $(DEEP_CASE_DIFF)/word.log || \
	    { echo "the changed word was not reported"; exit 1; }
	cp -r $(DEEP_SRC)/tests/cases $(DEEP_CASE_DIFF)/cut
	sed -i '3s/.$$//' $(DEEP_CASE_DIFF)/cut/deep_stalls.expect.hex
	@if $(DEEP_CASE_DIFF_RUN) --new $(DEEP_CASE_DIFF)/cut > $(DEEP_CASE_DIFF)/cut.log; then \
	    echo "case_diff passed a case with a record cut short"; exit 1; \
	fi
	@grep '^FAIL: .*deep_stalls.expect.hex: record 2 is not a word of 32 hex digits' $(DEEP_CASE_DIFF)/cut.log || \
	    { echo "the record cut short was not reported"; exit 1; }
	cp -r $(DEEP_SRC)/tests/cases $(DEEP_CASE_DIFF)/stale
	sed -i '0,/^40010000000e1ffffffff00000000000$$/s//4001000000061ffffffff00000000000/' $(DEEP_CASE_DIFF)/stale/write_strobes.stim.hex
	@[ "$$(diff $(DEEP_SRC)/tests/cases/write_strobes.stim.hex $(DEEP_CASE_DIFF)/stale/write_strobes.stim.hex | grep -c '^>')" = 1 ] || \
	    { echo "the damage did not restore exactly one word"; exit 1; }
	@if $(DEEP_CASE_DIFF_RUN) --new $(DEEP_CASE_DIFF)/stale > $(DEEP_CASE_DIFF)/stale.log; then \
	    echo "case_diff passed a case with a word of release 1.5 left in it"; exit 1; \
	fi
	@grep -x 'FAIL: write_strobes.stim.hex is not the file that the model of release 1.6 writes' $(DEEP_CASE_DIFF)/stale.log || \
	    { echo "the word left from release 1.5 was not reported"; exit 1; }
	@echo "case_diff failed on a changed word, on a record cut short and on a word left from release 1.5, as it must"

# ----------------------------------------------------------------------------
# Verilator builds of the deep buffer's bench
# ----------------------------------------------------------------------------

# $(call deep_bench_build,DIR,RTL_FOLDER,OPTIONS) builds the bench and file
# list of the deep buffer on the RTL in RTL_FOLDER into DIR/verilator.
define deep_bench_build
	@mkdir -p $(1)
	sed -e 's#^rtl/#$(2)/#' -e 's#^tb/#$(DEEP_SRC)/tb/#' $(DEEP_SRC)/tb/files.f > $(1)/files.f
	@grep -qx '$(DEEP_SRC)/tb/mlb_tb.sv' $(1)/files.f && grep -qx '$(2)/mlb_bufmgr.sv' $(1)/files.f && \
	    ! grep -q '^rtl/\|^tb/' $(1)/files.f || \
	    { echo "the file list does not hold the deep buffer's bench and the RTL in $(2)"; exit 1; }
	verilator --binary --timing $(3) -Wno-fatal -Wno-lint -Wno-style --top-module mlb_tb \
	    -f $(1)/files.f --Mdir $(1)/verilator -j 4 -o mlb_tb > $(1)/build.log 2>&1
endef

# $(call deep_bench_run,DIR,CASE) runs one case on the bench in DIR into
# DIR/CASE.log and shows its verdict lines.
deep_bench_run = $(1)/verilator/mlb_tb +case=$(2) +cases=$(DEEP_SRC)/tests/cases/ +period_ns=$(FAST_PERIOD) \
                 > $(1)/$(2).log 2>&1; grep -E '^(case|FAIL|run|BENCH)' $(1)/$(2).log | head -6

# ----------------------------------------------------------------------------
# Slice ends in the high macros with their data writes gated per slice
# ----------------------------------------------------------------------------

# In the damaged copy a high data macro is clocked and written only when the
# beat holds bytes for its slice, so the slices past a copy's last byte keep
# the bytes of the 64-byte copy that last held the cell (design review
# DR-19). The case deep_slice_ends, whose copies end in every slice of
# high cells, must fail there first at the byte check of the loopback, with
# a byte past the copy's length that is not zero, and pass on the real
# sources. DEEP_SLICE_CASE=deep_fill, whose copies fill whole cells, makes
# the target fail.
DEEP_SLICE_ENDS := $(DEEP_DIR)/slice_ends
DEEP_SLICE_CASE := deep_slice_ends
DEEP_SLICE_GATE := write_high \& (~admit_last | (admit_length[5:0] == 6'"'"'d0) | (admit_length[5:0] > 6'"'"'(8 * s)))

deep-slice-ends: $(DEEP_SRC)/applied
	rm -rf $(DEEP_SLICE_ENDS) && mkdir -p $(DEEP_SLICE_ENDS)
	cp -r $(DEEP_SRC)/rtl $(DEEP_SLICE_ENDS)/rtl
	sed -i -e '/^  mlb_ram_128x64 u_data_ram_high \[7:0\] (/,/);/s/(write_high)/(slice_write)/' \
	    -e '/^  mlb_ram_128x64 u_data_ram_high \[7:0\] (/i\
	  logic [7:0] slice_write;\
	\
	  for (genvar s = 0; s < 8; s++) begin : g_slice_write\
	    assign slice_write[s] = $(DEEP_SLICE_GATE);\
	  end\
	' $(DEEP_SLICE_ENDS)/rtl/mlb_bufmgr.sv
	@[ "$$(diff $(DEEP_SRC)/rtl/mlb_bufmgr.sv $(DEEP_SLICE_ENDS)/rtl/mlb_bufmgr.sv | grep -c '^> .*(slice_write),$$')" = 2 ] && \
	    grep -q '^    assign slice_write\[s\] = write_high & (~admit_last' $(DEEP_SLICE_ENDS)/rtl/mlb_bufmgr.sv || \
	    { echo "the data writes of the high macros are not gated per slice"; exit 1; }
	$(call deep_bench_build,$(DEEP_SLICE_ENDS)/damaged,$(DEEP_SLICE_ENDS)/rtl,)
	$(call deep_bench_build,$(DEEP_SLICE_ENDS)/real,$(DEEP_SRC)/rtl,)
	@$(call deep_bench_run,$(DEEP_SLICE_ENDS)/damaged,$(DEEP_SLICE_CASE)); \
	log=$(DEEP_SLICE_ENDS)/damaged/$(DEEP_SLICE_CASE).log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	first=$$(grep -m1 '^FAIL' $$log); \
	length=$$(echo "$$first" | sed -n 's/^FAIL [0-9.]* ns \[$(DEEP_SLICE_CASE)\]: copy [0-9a-f]* (.* length \([0-9]*\) .*) beat [0-9]*: [0-9]* wrong bytes, first byte [0-9]* is [0-9a-f]*, expected 00$$/\1/p'); \
	byte=$$(echo "$$first" | sed -n 's/^FAIL .* wrong bytes, first byte \([0-9]*\) is [0-9a-f]*, expected 00$$/\1/p'); \
	if [ "$$last" != "BENCH FAIL" ]; then echo "$(DEEP_SLICE_CASE) passed with the high data writes gated per slice"; exit 1; fi; \
	if [ -z "$$length" ] || [ -z "$$byte" ] || [ "$$byte" -lt "$$length" ]; then \
	    echo "$(DEEP_SLICE_CASE) did not fail first at a byte past a copy's length"; exit 1; \
	fi; \
	echo "the copy gated per slice fails $(DEEP_SLICE_CASE) at byte $$byte of a copy of $$length bytes, as it must"
	@$(call deep_bench_run,$(DEEP_SLICE_ENDS)/real,$(DEEP_SLICE_CASE)); \
	[ "$$(grep -v '^- ' $(DEEP_SLICE_ENDS)/real/$(DEEP_SLICE_CASE).log | tail -1)" = "BENCH PASS" ] || \
	    { echo "$(DEEP_SLICE_CASE) failed on the deep buffer's sources"; exit 1; }
	@echo "$(DEEP_SLICE_CASE) fails with the high data writes gated per slice and passes on the deep buffer's sources"

# ----------------------------------------------------------------------------
# Crossing stalls with a link select that follows the address
# ----------------------------------------------------------------------------

# In the damaged copy the link select is loaded in every cycle from bit 7
# of the address on the lines, as in the first draft (design review DR-24).
# Across a stall at a crossing the next-head loop then takes the other link
# macro's stale data. The bench is built without assertions, so that the
# case deep_stalls itself must fail on it, and with them, where
# link_select_with_lookup must fail; the case must pass on the real
# sources. DEEP_STALL_CASE=deep_params, which never stalls the reader,
# makes the target fail.
DEEP_SELECT_STALLS := $(DEEP_DIR)/select_stalls
DEEP_STALL_CASE    := deep_stalls

deep-select-stalls: $(DEEP_SRC)/applied
	rm -rf $(DEEP_SELECT_STALLS) && mkdir -p $(DEEP_SELECT_STALLS)
	cp -r $(DEEP_SRC)/rtl $(DEEP_SELECT_STALLS)/rtl
	sed -i '/^      link_select <= 1'"'"'b0;$$/,/^    end$$/s/^    end else if (read_issue) begin$$/    end else begin/' \
	    $(DEEP_SELECT_STALLS)/rtl/mlb_bufmgr.sv
	@[ "$$(diff $(DEEP_SRC)/rtl/mlb_bufmgr.sv $(DEEP_SELECT_STALLS)/rtl/mlb_bufmgr.sv | grep -c '^[<>]')" = 2 ] && \
	    grep -A1 '^    end else begin$$' $(DEEP_SELECT_STALLS)/rtl/mlb_bufmgr.sv | grep -q '^      link_select <= read_cell\[7\];$$' || \
	    { echo "the link select does not follow the address in every cycle"; exit 1; }
	$(call deep_bench_build,$(DEEP_SELECT_STALLS)/damaged,$(DEEP_SELECT_STALLS)/rtl,--no-assert)
	$(call deep_bench_build,$(DEEP_SELECT_STALLS)/asserted,$(DEEP_SELECT_STALLS)/rtl,--assert)
	$(call deep_bench_build,$(DEEP_SELECT_STALLS)/real,$(DEEP_SRC)/rtl,--assert)
	@$(call deep_bench_run,$(DEEP_SELECT_STALLS)/damaged,$(DEEP_STALL_CASE)); \
	log=$(DEEP_SELECT_STALLS)/damaged/$(DEEP_STALL_CASE).log; \
	[ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH FAIL" ] && grep -q '^FAIL [0-9.]* ns \[$(DEEP_STALL_CASE)\]: ' $$log || \
	    { echo "$(DEEP_STALL_CASE) did not fail on its own checks with the link select following the address"; exit 1; }
	@$(call deep_bench_run,$(DEEP_SELECT_STALLS)/asserted,$(DEEP_STALL_CASE)); \
	grep -q 'Assertion failed in mlb_tb.dut.u_bufmgr.link_select_with_lookup' $(DEEP_SELECT_STALLS)/asserted/$(DEEP_STALL_CASE).log || \
	    { echo "link_select_with_lookup did not fail with the link select following the address"; exit 1; }
	@$(call deep_bench_run,$(DEEP_SELECT_STALLS)/real,$(DEEP_STALL_CASE)); \
	[ "$$(grep -v '^- ' $(DEEP_SELECT_STALLS)/real/$(DEEP_STALL_CASE).log | tail -1)" = "BENCH PASS" ] || \
	    { echo "$(DEEP_STALL_CASE) failed on the deep buffer's sources"; exit 1; }
	@echo "$(DEEP_STALL_CASE) and link_select_with_lookup fail with the link select following the address, and the case passes on the deep buffer's sources"

# ----------------------------------------------------------------------------
# Cover properties of the link macros
# ----------------------------------------------------------------------------

# Every run of the design description on a bench built with the RTL's cover
# properties counted. Each of link_high_read_low_write and
# link_low_read_high_write must be reached in some run, and every run must
# pass. The sign-off coverage counts lines and branches alone.
# DEEP_COVER_DROP names a case left out of the runs' case lists; the
# self-test leaves out deep_collisions, and the target must then fail.
DEEP_LINK_COVERS := $(DEEP_DIR)/link_covers
DEEP_COVER_NAMES := link_high_read_low_write link_low_read_high_write
DEEP_COVER_DROP  :=

deep-link-covers: $(DEEP_SRC)/applied
	@rm -rf $(DEEP_LINK_COVERS)/*.dat $(DEEP_LINK_COVERS)/*.log
	$(call deep_bench_build,$(DEEP_LINK_COVERS),$(DEEP_SRC)/rtl,--assert --coverage-user)
	@runs=$$($(DEEP_BENCH_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no bench runs in $(DEEP_SRC)/design.json"; exit 1; }; \
	failed=0; index=0; while read -r plusargs; do \
	    index=$$((index + 1)); \
	    $(if $(DEEP_COVER_DROP),plusargs=$$(echo "$$plusargs" | sed -e 's/\([=,]\)$(DEEP_COVER_DROP)\(,\| \)/\1\2/' -e 's/=,/=/;s/, / /');) \
	    $(DEEP_LINK_COVERS)/verilator/mlb_tb $$plusargs +period_ns=$(FAST_PERIOD) \
	        +verilator+coverage+file+$(DEEP_LINK_COVERS)/run$$index.dat > $(DEEP_LINK_COVERS)/run$$index.log 2>&1; \
	    last=$$(grep -v '^- ' $(DEEP_LINK_COVERS)/run$$index.log | tail -1); echo "$${plusargs%% *}: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done <<< "$$runs"; \
	for cover in $(DEEP_COVER_NAMES); do \
	    count=$$(cat $(DEEP_LINK_COVERS)/run*.dat | grep -a "u_bufmgr\.$$cover'" | awk '{total += $$NF} END {print total + 0}'); \
	    echo "$$cover: reached $$count times"; \
	    [ "$$count" -gt 0 ] || { echo "$$cover was not reached"; failed=1; }; \
	done; exit $$failed

deep-link-covers-selftest: deep-link-covers
	@if $(MAKE) --no-print-directory deep-link-covers DEEP_COVER_DROP=deep_collisions > $(DEEP_DIR)/link_covers_dropped.log 2>&1; then \
	    echo "the cover check passed without deep_collisions"; exit 1; \
	fi
	@grep -x 'link_low_read_high_write was not reached' $(DEEP_DIR)/link_covers_dropped.log && \
	    grep -x 'link_high_read_low_write was not reached' $(DEEP_DIR)/link_covers_dropped.log || \
	    { echo "the covers left unreached were not reported"; exit 1; }
	@! grep -q 'deep_collisions' $(DEEP_DIR)/link_covers_dropped.log || \
	    { echo "deep_collisions was not left out of the runs"; exit 1; }
	@echo "the cover check fails without deep_collisions, as it must"

# ----------------------------------------------------------------------------
# The deep buffer's bench in the four-state simulator
# ----------------------------------------------------------------------------

# Every run of the design description, four-state from X, on the deep
# buffer's sources and cases. A run is named by the value of its first
# plusarg, a run name or a list of cases.
DEEP_FOUR_STATE := $(DEEP_DIR)/bench_four_state
DEEP_BENCH_RUNS  = $(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DEEP_SRC)/design.json'))['bench']['plusargs']))"

deep-bench-four-state: $(DEEP_SRC)/applied
	@mkdir -p $(DEEP_FOUR_STATE) && rm -f $(DEEP_FOUR_STATE)/*.log
	sed -e 's#^#$(DEEP_SRC)/#' $(DEEP_SRC)/tb/files.f > $(DEEP_FOUR_STATE)/files.f
	@grep -qx '$(DEEP_SRC)/rtl/mlb_bufmgr.sv' $(DEEP_FOUR_STATE)/files.f || \
	    { echo "the file list does not hold the deep buffer's sources"; exit 1; }
	@runs=$$($(DEEP_BENCH_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no bench runs in $(DEEP_SRC)/design.json"; exit 1; }; \
	failed=0; while read -r plusargs; do \
	    run=$${plusargs%% *}; run=$${run#*=}; run=$${run//,/-}; \
	    $(call simulate,$(DEEP_FOUR_STATE)/files.f,mlb_tb,1,$(DEEP_FOUR_STATE)/cache,$$plusargs +period_ns=$(FAST_PERIOD)) \
	        > $(DEEP_FOUR_STATE)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(DEEP_FOUR_STATE)/$$run.log | tail -1); echo "$$run: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done <<< "$$runs"; exit $$failed
