# ============================================================================
# reserve.mk    Case reserve_burst_zero on every release
# ============================================================================

# Included after deep.mk: ECO_SRC, METAL_SRC, FAST_SRC, LP_SRC, DEEP_SRC,
# PERIOD_NS, FAST_PERIOD and PYTHON must be set.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

RESERVE_DIR      := $(BUILD_DIR)/reserve
RESERVE_CASE     := reserve_burst_zero
RESERVE_RELEASES := 1.0 1.1 1.3 1.4 1.5 1.6

# Sources, patched copy and core period of each release. Release 1.0 is
# the repository itself.
RESERVE_SRC_1.0     := .
RESERVE_SRC_1.1     := $(ECO_SRC)
RESERVE_SRC_1.3     := $(METAL_SRC)
RESERVE_SRC_1.4     := $(FAST_SRC)
RESERVE_SRC_1.5     := $(LP_SRC)
RESERVE_SRC_1.6     := $(DEEP_SRC)
RESERVE_APPLIED_1.0 :=
RESERVE_APPLIED_1.1 := $(ECO_SRC)/applied
RESERVE_APPLIED_1.3 := $(METAL_SRC)/applied
RESERVE_APPLIED_1.4 := $(FAST_SRC)/applied
RESERVE_APPLIED_1.5 := $(LP_SRC)/applied
RESERVE_APPLIED_1.6 := $(DEEP_SRC)/applied
RESERVE_PERIOD_1.0  := $(PERIOD_NS)
RESERVE_PERIOD_1.1  := $(PERIOD_NS)
RESERVE_PERIOD_1.3  := $(PERIOD_NS)
RESERVE_PERIOD_1.4  := $(FAST_PERIOD)
RESERVE_PERIOD_1.5  := $(FAST_PERIOD)
RESERVE_PERIOD_1.6  := $(FAST_PERIOD)

.PHONY: reserve-burst-zero reserve-burst-zero-selftest reserve-burst-zero-damaged \
        $(addprefix reserve-burst-zero-,$(RESERVE_RELEASES))

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# $(call reserve_run,DIR,SOURCES,RTL_FOLDER,PERIOD,NAME) writes the case
# from the model in SOURCES and runs it in the four-state simulator on the
# bench in SOURCES and the RTL in RTL_FOLDER. The bench reads its cases
# from tests/cases under the working folder, so the run goes in DIR. It
# passes on BENCH PASS with exit status 0 and no failure of the assertion.
define reserve_run
	@rm -rf $(1)/tests $(1)/run.log && mkdir -p $(1)/tests/cases
	$(PYTHON) scripts/reserve_case.py --model $(2)/model --out $(1)/tests/cases
	sed -e 's#^rtl/#$(abspath $(3))/#' -e 's#^\([^/]\)#$(abspath $(2))/\1#' $(2)/tb/files.f > $(1)/files.f
	@grep -qx '$(abspath $(3))/mlb_sched.sv' $(1)/files.f && grep -qx '$(abspath $(2))/tb/mlb_tb.sv' $(1)/files.f || \
	    { echo "the file list does not hold the bench of $(2) and the RTL in $(3)"; exit 1; }
	@start=$$(date +%s); \
	cd $(1) && $(call simulate,files.f,mlb_tb,1,cache,+case=$(RESERVE_CASE) +period_ns=$(4)) > run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -v '^- ' run.log | tail -1); \
	fired=$$(grep -c 'u_sched\.reserve_never_short' run.log); \
	echo "release $(5): $${verdict:-no verdict}, simulator exit $$status, $$fired failures of reserve_never_short, $$(( $$(date +%s) - start )) s"; \
	grep -m1 -B1 'u_sched\.reserve_never_short' run.log; \
	[ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$fired = 0 ]
endef

define reserve_release
reserve-burst-zero-$(1): $(RESERVE_APPLIED_$(1)) scripts/reserve_case.py
	$$(call reserve_run,$(RESERVE_DIR)/$(1),$(RESERVE_SRC_$(1)),$(RESERVE_SRC_$(1))/rtl,$(RESERVE_PERIOD_$(1)),$(1))
endef

$(foreach release,$(RESERVE_RELEASES),$(eval $(call reserve_release,$(release))))

# ----------------------------------------------------------------------------
# Every release
# ----------------------------------------------------------------------------

# Each release's case comes from its own patched model. Every run goes
# ahead, and any failure fails the target.
reserve-burst-zero:
	@failed=0; for release in $(RESERVE_RELEASES); do \
	    $(MAKE) --no-print-directory -s reserve-burst-zero-$$release || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# In the damaged copy the credit test ignores the pending take, so a
# request can follow a take from a level of one beat. At a low rate the
# level then cannot pay for both takes, and reserve_never_short must fail.
# The target passes only if release 1.0 passes and its damaged copy fails.
RESERVE_DAMAGED_DIR := $(RESERVE_DIR)/damaged
RESERVE_DAMAGE      := s/(reserve_taken ? (reserve\[15:9\] != 7'd0) : (reserve\[15:8\] != 8'd0))/(reserve[15:8] != 8'd0)/
RESERVE_DAMAGED     := assign sched_beat_ok = ~fp_demand | (reserve[15:8] != 8'd0);

reserve-burst-zero-selftest: reserve-burst-zero-1.0
	rm -rf $(RESERVE_DAMAGED_DIR)/rtl && mkdir -p $(RESERVE_DAMAGED_DIR)/rtl
	cp rtl/*.sv $(RESERVE_DAMAGED_DIR)/rtl/
	sed -i -e "$(RESERVE_DAMAGE)" $(RESERVE_DAMAGED_DIR)/rtl/mlb_sched.sv
	@! cmp -s rtl/mlb_sched.sv $(RESERVE_DAMAGED_DIR)/rtl/mlb_sched.sv && \
	    grep -qxF "  $(RESERVE_DAMAGED)" $(RESERVE_DAMAGED_DIR)/rtl/mlb_sched.sv || { echo "the damage was not applied"; exit 1; }
	@if $(MAKE) --no-print-directory -s reserve-burst-zero-damaged; then \
	    echo "the case passed a credit test that ignores the pending take"; exit 1; \
	fi
	@grep -q 'u_sched\.reserve_never_short' $(RESERVE_DAMAGED_DIR)/run.log || \
	    { echo "reserve_never_short did not fail on the damaged copy"; exit 1; }
	@echo "reserve_never_short fails on the credit test that ignores the pending take, as it must"

reserve-burst-zero-damaged:
	$(call reserve_run,$(RESERVE_DAMAGED_DIR),.,$(RESERVE_DAMAGED_DIR)/rtl,$(PERIOD_NS),1.0 damaged)
