# ============================================================================
# shift.mk    Registers and gated clocks timed in shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SHIFT_NETLIST      ?= $(FINAL_DIR)/mlb.v
SHIFT_COVERAGE_DIR ?= $(FINAL_DIR)/shift_coverage
SHIFT_CORNERS      := SS TT FF

# The count runs in OpenSTA, the timer of the sign-off command, since the
# router's timer gives the kit's clock gates a rising edge however their
# test enable is held and so cannot see the fault that the count is for.
# $(call shift_coverage,SDC,DIR) counts at every corner into DIR.
define shift_coverage
	@test -f $(SHIFT_NETLIST) || { echo "shift coverage: no netlist $(SHIFT_NETLIST)"; exit 1; }
	@mkdir -p $(2)
	@failed=0; for corner in $(SHIFT_CORNERS); do \
	    COVERAGE_NETLIST=$(SHIFT_NETLIST) COVERAGE_SDC=$(1) COVERAGE_PROCESS=$$corner \
	        $(STA) -no_init -no_splash -exit -threads 4 flow/shift_coverage.tcl > $(2)/$$corner.log 2>&1 || failed=1; \
	    grep -E '^(shift mode|scan inputs|gate outputs|register-file|UNTIMED|SHIFT COVERAGE)' $(2)/$$corner.log | head -8; \
	    grep -qx 'SHIFT COVERAGE PASS' $(2)/$$corner.log || failed=1; \
	done; exit $$failed
endef

.PHONY: shift-coverage shift-coverage-selftest

# ----------------------------------------------------------------------------
# Count and self-test
# ----------------------------------------------------------------------------

# Every scan input of the netlist has a setup and a hold check in shift
# mode, and every clock-gate output and register-file clock pin a rising
# clock, at SS, TT and FF.
shift-coverage: $(SDC_SHIFT) flow/shift_coverage.tcl
	$(call shift_coverage,$(SDC_SHIFT),$(SHIFT_COVERAGE_DIR))

# A copy of the constraints that holds scan_en at 1 on its port, as they
# did before the case moved to the flops' SE pins, must fail the count.
SHIFT_DAMAGED_SDC := $(SHIFT_COVERAGE_DIR)/damaged/port_case.sdc

shift-coverage-selftest: $(SDC_SHIFT) flow/shift_coverage.tcl
	@mkdir -p $(dir $(SHIFT_DAMAGED_SDC))
	sed 's/^\(    \)\{0,1\}set_case_analysis 1 \[get_pins -of_objects \$$scan_flops .*$$/set_case_analysis 1 [get_ports scan_en]/' \
	    $(SDC_SHIFT) > $(SHIFT_DAMAGED_SDC)
	@grep -qx 'set_case_analysis 1 \[get_ports scan_en\]' $(SHIFT_DAMAGED_SDC) || { echo "the damage was not applied"; exit 1; }
	@if $(MAKE) --no-print-directory shift-coverage SDC_SHIFT=$(SHIFT_DAMAGED_SDC) \
	        SHIFT_COVERAGE_DIR=$(dir $(SHIFT_DAMAGED_SDC)) > $(dir $(SHIFT_DAMAGED_SDC))/make.log 2>&1; then \
	    cat $(dir $(SHIFT_DAMAGED_SDC))/make.log; echo "the count passed constraints that hold scan_en on its port"; exit 1; fi
	@grep -q '^UNTIMED scan inputs' $(dir $(SHIFT_DAMAGED_SDC))/SS.log || { echo "the count named no untimed scan input"; exit 1; }
	@grep -E '^(scan inputs|gate outputs|register-file)' $(dir $(SHIFT_DAMAGED_SDC))/SS.log
	@echo "the count failed on constraints that hold scan_en on its port, as it must"
