# ============================================================================
# spares.mk    Spare-cell report and check of a layout
# ============================================================================

# Included after the Makefile's settings: PLACE_DIR, CHECK_DIR, PLATFORM_DIR
# and PYTHON must be set. SPARE_DEF may be any placed or routed DEF, such as
# the one of the compact derivative. SPARE_USED names the patch report of a
# metal change, whose spares are checked as used.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SPARE_DEF ?= $(PLACE_DIR)/mlb.def
SPARE_DIR ?= $(CHECK_DIR)/spares

SPARE_REPORT   := scripts/spare_report.py
SPARE_USED     ?=
SPARE_CHECK     = $(PYTHON) $(SPARE_REPORT) --platform $(PLATFORM_DIR) $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_SELFTEST := $(SPARE_DIR)/selftest

.PHONY: spare-report spare-report-selftest

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Count, area and share of the spare cells, their largest distance from any
# point of the core, and their structure. pipefail keeps the check's status
# through tee.
spare-report: $(SPARE_DEF) $(SPARE_REPORT)
	@mkdir -p $(SPARE_DIR)
	set -o pipefail; $(SPARE_CHECK) $(SPARE_DEF) | tee $(SPARE_DIR)/spare_report.rpt

# A copy without the cluster whose loss leaves the largest distance must
# fail, and with a distance fault: a check that fails for any other reason
# proves nothing.
spare-report-selftest: spare-report
	@mkdir -p $(SPARE_SELFTEST)
	$(SPARE_CHECK) $(SPARE_DEF) --damage auto $(SPARE_SELFTEST)/damaged.def
	@if cmp -s $(SPARE_DEF) $(SPARE_SELFTEST)/damaged.def; then echo "the damage was not applied"; exit 1; fi
	@if $(SPARE_CHECK) $(SPARE_SELFTEST)/damaged.def > $(SPARE_SELFTEST)/damaged.rpt; then \
	    cat $(SPARE_SELFTEST)/damaged.rpt; echo "spare_report passed a DEF without one cluster"; exit 1; fi
	@grep -E '^FAULT distance .* over the limit' $(SPARE_SELFTEST)/damaged.rpt || \
	    { cat $(SPARE_SELFTEST)/damaged.rpt; echo "the missing cluster was not reported as a distance fault"; exit 1; }
	@echo "spare_report failed on the DEF without one cluster, as it must"
