# ============================================================================
# reports.mk    Skew schedule, hold-buffer reports and target check
# ============================================================================

# Included after the Makefile's settings: FINAL_DIR, BUILD_DIR, SDC_FUNC,
# SDC_SHIFT, PYTHON and run_layout must be set.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

GROUTE_DIR  ?= $(BUILD_DIR)/groute
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/full

LAYOUT_REPORT_DIR := $(BUILD_DIR)/reports
SCHEDULE_CORNERS  := slow typical fast
SCHEDULE_REPORT   := $(LAYOUT_REPORT_DIR)/skew_schedule.rpt
HOLD_REPORT       := $(LAYOUT_REPORT_DIR)/hold_buffers.rpt
CLOCK_REPORTS     := scripts/clock_reports.py
SESSION_LIBS      := flow/libraries.tcl flow/clock_report.tcl flow/skew_schedule.tcl
FINAL_VIEWS       := $(FINAL_DIR)/mlb.odb $(FINAL_DIR)/mlb.spef

.PHONY: skew-schedule-report hold-buffer-report check-targets check-targets-selftest

# $(call report_session,NAME,SCRIPT,VARIABLES) runs one router session with
# its log in NAME.log beside the reports and notes its time and status in
# report_times.txt. The last lines of the log are shown when it fails.
define report_session
	@mkdir -p $(LAYOUT_REPORT_DIR)
	@start=$$(date +%s); \
	$(3) $(call run_layout,$(2)) > $(LAYOUT_REPORT_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(LAYOUT_REPORT_DIR)/report_times.txt; \
	if [ $$status != 0 ]; then tail -20 $(LAYOUT_REPORT_DIR)/$(1).log; fi; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Skew schedule, one session per corner
# ----------------------------------------------------------------------------

$(LAYOUT_REPORT_DIR)/schedule_%.txt: $(FINAL_VIEWS) flow/schedule_report.tcl $(SESSION_LIBS) $(SDC_FUNC)
	@rm -f $@
	$(call report_session,schedule_$*,flow/schedule_report.tcl,\
	    SCHEDULE_CORNER=$* SCHEDULE_DB=$(FINAL_DIR)/mlb.odb SCHEDULE_SPEF=$(FINAL_DIR)/mlb.spef SCHEDULE_OUT=$@)

$(SCHEDULE_REPORT): $(foreach corner,$(SCHEDULE_CORNERS),$(LAYOUT_REPORT_DIR)/schedule_$(corner).txt) $(CLOCK_REPORTS)
	$(PYTHON) $(CLOCK_REPORTS) schedule \
	    --data $(foreach corner,$(SCHEDULE_CORNERS),$(LAYOUT_REPORT_DIR)/schedule_$(corner).txt) \
	    --logs $(foreach corner,$(SCHEDULE_CORNERS),$(LAYOUT_REPORT_DIR)/schedule_$(corner).log) \
	    --layout $(FINAL_DIR)/mlb.odb --parasitics $(FINAL_DIR)/mlb.spef --out $@

skew-schedule-report: $(SCHEDULE_REPORT)

# ----------------------------------------------------------------------------
# Hold buffers at FF
# ----------------------------------------------------------------------------

# The buffers are traced in func mode on the extraction. Shift mode gives
# the slack of the scan inputs, and the global-route database gives the
# estimate that hold repair saw.
$(LAYOUT_REPORT_DIR)/hold_func.txt: $(FINAL_VIEWS) flow/hold_report.tcl $(SESSION_LIBS) $(SDC_FUNC)
	@rm -f $@
	$(call report_session,hold_func,flow/hold_report.tcl,\
	    HOLD_MODE=func HOLD_TRACE=1 HOLD_DB=$(FINAL_DIR)/mlb.odb HOLD_PARASITICS=$(FINAL_DIR)/mlb.spef HOLD_OUT=$@)

$(LAYOUT_REPORT_DIR)/hold_shift.txt: $(FINAL_VIEWS) flow/hold_report.tcl $(SESSION_LIBS) $(SDC_SHIFT)
	@rm -f $@
	$(call report_session,hold_shift,flow/hold_report.tcl,\
	    HOLD_MODE=shift HOLD_TRACE=0 HOLD_DB=$(FINAL_DIR)/mlb.odb HOLD_PARASITICS=$(FINAL_DIR)/mlb.spef HOLD_OUT=$@)

$(LAYOUT_REPORT_DIR)/hold_estimate.txt: $(GROUTE_DIR)/11_groute.odb flow/hold_report.tcl $(SESSION_LIBS) $(SDC_FUNC)
	@rm -f $@
	$(call report_session,hold_estimate,flow/hold_report.tcl,\
	    HOLD_MODE=func HOLD_TRACE=0 HOLD_DB=$(GROUTE_DIR)/11_groute.odb HOLD_PARASITICS=global_routing HOLD_OUT=$@)

HOLD_SESSIONS := $(addprefix $(LAYOUT_REPORT_DIR)/hold_,func.txt shift.txt estimate.txt)

$(HOLD_REPORT): $(HOLD_SESSIONS) $(CLOCK_REPORTS)
	$(PYTHON) $(CLOCK_REPORTS) hold \
	    --func $(LAYOUT_REPORT_DIR)/hold_func.txt --shift $(LAYOUT_REPORT_DIR)/hold_shift.txt \
	    --estimate $(LAYOUT_REPORT_DIR)/hold_estimate.txt \
	    --logs $(addprefix $(LAYOUT_REPORT_DIR)/hold_,func.log shift.log estimate.log) \
	    --layout $(FINAL_DIR)/mlb.odb --parasitics $(FINAL_DIR)/mlb.spef \
	    --estimate-layout $(GROUTE_DIR)/11_groute.odb --out $@

hold-buffer-report: $(HOLD_REPORT)

# ----------------------------------------------------------------------------
# Targets of the final layout
# ----------------------------------------------------------------------------

MACRO_COUNT ?= 10

TARGET_CHECK = $(PYTHON) scripts/check_targets.py --def $(FINAL_DIR)/mlb.def \
                   --power $(SIGNOFF_DIR)/power/instances.tsv --hold-report $(HOLD_REPORT) --macros $(MACRO_COUNT) \
                   --config $(SIGNOFF_CONFIG)

check-targets: $(SCHEDULE_REPORT) $(HOLD_REPORT) scripts/check_targets.py
	$(TARGET_CHECK) --schedule-report $(SCHEDULE_REPORT)

# Two damaged copies of the schedule report must fail: one whose core_clk
# insertion delay at the typical corner is 400 ps, and one without the
# fast corner. The check's output must name each damage, because a missing
# power report alone also fails it.
SCHEDULE_SELFTEST_DIR := $(LAYOUT_REPORT_DIR)/selftest

check-targets-selftest: $(SCHEDULE_REPORT) $(HOLD_REPORT) scripts/check_targets.py
	@mkdir -p $(SCHEDULE_SELFTEST_DIR)
	awk '$$1 == "core_clk" && $$2 == "typical" && NF == 8 { $$8 = "400.0" } { print }' \
	    $(SCHEDULE_REPORT) > $(SCHEDULE_SELFTEST_DIR)/late_insertion.rpt
	awk '!($$2 == "fast" || $$3 == "fast" || ($$1 == "fast" && NF > 1))' \
	    $(SCHEDULE_REPORT) > $(SCHEDULE_SELFTEST_DIR)/no_fast_corner.rpt
	@for copy in late_insertion no_fast_corner; do \
	    if cmp -s $(SCHEDULE_REPORT) $(SCHEDULE_SELFTEST_DIR)/$$copy.rpt; then echo "the damage $$copy was not applied"; exit 1; fi; \
	done
	@if $(TARGET_CHECK) --schedule-report $(SCHEDULE_SELFTEST_DIR)/late_insertion.rpt > $(SCHEDULE_SELFTEST_DIR)/late_insertion.log; then \
	    cat $(SCHEDULE_SELFTEST_DIR)/late_insertion.log; echo "check_targets passed a 400 ps insertion delay"; exit 1; fi
	@grep -E '^core_clk insertion delay, typical .* 400\.0 ps .*MISSED$$' $(SCHEDULE_SELFTEST_DIR)/late_insertion.log || \
	    { cat $(SCHEDULE_SELFTEST_DIR)/late_insertion.log; echo "the 400 ps insertion delay was not reported"; exit 1; }
	@if $(TARGET_CHECK) --schedule-report $(SCHEDULE_SELFTEST_DIR)/no_fast_corner.rpt > $(SCHEDULE_SELFTEST_DIR)/no_fast_corner.log; then \
	    cat $(SCHEDULE_SELFTEST_DIR)/no_fast_corner.log; echo "check_targets passed a report without the fast corner"; exit 1; fi
	@grep -E 'fast corner.*MISSED$$' $(SCHEDULE_SELFTEST_DIR)/no_fast_corner.log || \
	    { cat $(SCHEDULE_SELFTEST_DIR)/no_fast_corner.log; echo "the missing fast corner was not reported"; exit 1; }
	@echo "check_targets failed on both damaged schedule reports, as it must"
