# ============================================================================
# power.mk    Power runs of releases 1.4 and 1.5, and their report
# ============================================================================

# Included after fast.mk and lp.mk: FAST_CONFIG, LP_CONFIG, FAST_DIR, LP_DIR,
# LP_SRC, BUILD_DIR, PYTHON and SIGNOFF must be set.

.PHONY: power-1.4 power-1.5 power-report power-baseline-report power-report-selftest lp-ir-trace lp-ir-trace-selftest

# ----------------------------------------------------------------------------
# Workloads and windows
# ----------------------------------------------------------------------------

POWER_DIR       := $(BUILD_DIR)/power
POWER_WORKLOADS := workload idle quarter_load whole
POWER_CASES     := $(LP_SRC)/tests/cases

# The line-rate run keeps each level's own plusargs. The new cases are read
# from release 1.5's sources by both releases, whose benches are the same,
# and traced, so that the report can check each window against the case's
# records and count the beats in it.
POWER_PLUSARGS_workload     :=
POWER_PLUSARGS_idle         := +case=idle +cases=$(POWER_CASES)/ +trace
POWER_PLUSARGS_quarter_load := +case=quarter_load +cases=$(POWER_CASES)/ +trace

# Windows in ns, each between core_clk rising edges (cycle N begins at
# 0.4 + 0.8 N ns). Line rate is the bench's steady window of 4,000 cycles
# from cycle 477. The idle and quarter-load cases keep their 5,040 cycles
# after the configuration in cycles 277 to 5316 on both releases.
POWER_WINDOW_workload     := 382.0 3582.0
POWER_WINDOW_idle         := 222.0 4254.0
POWER_WINDOW_quarter_load := 222.0 4254.0

# Own clock power of the 20 register-file clock gates (ICGx8DC_ASAP7_75t_L)
# open in every cycle, with their CLK pins and tap wires, from Liberty at
# TT (run record of the power baselines)
POWER_GATE_ALLOWANCE_MW := 0.235

POWER_RUN_JOBS := 4

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call power_case_check,WORKLOAD) fails when a workload's case is missing
power_case_check = $(if $(POWER_PLUSARGS_$(1)),test -f $(POWER_CASES)/$(1).stim.hex || \
    { echo "no case $(1) in $(POWER_CASES): run make lp-sources once the cases are patched in"; exit 1; },true)

# $(call power_run,RELEASE,WORKLOAD,BASE_CONFIG,LAYOUT_DEF) writes the
# configuration of one run and runs the power check on it. The whole run
# takes the level's own configuration as it is.
define power_run
POWER_REPORTS_$(1) += $(BUILD_DIR)/signoff/power-$(1)-$(2)/report.json

ifeq ($(2),whole)
$(BUILD_DIR)/signoff/power-$(1)-$(2)/report.json: $(3) $(wildcard $(4))
	@test -f $(4) || { echo "no final layout of release $(1): $(4)"; exit 1; }
	@mkdir -p $(POWER_DIR)/$(1)-$(2)
	$(SIGNOFF) run $(3) --only power -j $(POWER_RUN_JOBS) --out $$(@D) > $(POWER_DIR)/$(1)-$(2)/signoff.log 2>&1 || \
	    { tail -20 $(POWER_DIR)/$(1)-$(2)/signoff.log; rm -f $$@; exit 1; }
	@tail -3 $(POWER_DIR)/$(1)-$(2)/signoff.log
else
$(POWER_DIR)/$(1)-$(2)/$(notdir $(3)): $(3) scripts/power_config.py FORCE
	@test -n "$(POWER_WINDOW_$(2))" || { echo "no power window set for $(2)"; exit 1; }
	$(PYTHON) scripts/power_config.py --base $(3) \
	    $(if $(POWER_PLUSARGS_$(2)),--workload "$(POWER_PLUSARGS_$(2))") \
	    --from-ns $(word 1,$(POWER_WINDOW_$(2))) --to-ns $(word 2,$(POWER_WINDOW_$(2))) --out $$@

$(BUILD_DIR)/signoff/power-$(1)-$(2)/report.json: $(POWER_DIR)/$(1)-$(2)/$(notdir $(3)) $(wildcard $(4)) \
        $(if $(POWER_PLUSARGS_$(2)),$(wildcard $(POWER_CASES)/$(2).stim.hex $(POWER_CASES)/$(2).expect.hex))
	@test -f $(4) || { echo "no final layout of release $(1): $(4)"; exit 1; }
	@$(call power_case_check,$(2))
	$(SIGNOFF) run $$< --only power -j $(POWER_RUN_JOBS) --out $$(@D) > $(POWER_DIR)/$(1)-$(2)/signoff.log 2>&1 || \
	    { tail -20 $(POWER_DIR)/$(1)-$(2)/signoff.log; rm -f $$@; exit 1; }
	@tail -3 $(POWER_DIR)/$(1)-$(2)/signoff.log
endif
endef

$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_run,1.4,$(workload),$(FAST_CONFIG),$(FAST_DIR)/final/mlb.def)))
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_run,1.5,$(workload),$(LP_CONFIG),$(LP_DIR)/final/mlb.def)))

# Two runs at a time, each with its own folder
power-1.4:
	$(MAKE) --no-print-directory -j2 $(POWER_REPORTS_1.4)

power-1.5:
	@test -f $(LP_DIR)/final/mlb.def || { echo "no final layout of release 1.5; run make lp first"; exit 1; }
	$(MAKE) --no-print-directory -j2 $(POWER_REPORTS_1.5)

# ----------------------------------------------------------------------------
# Report and targets
# ----------------------------------------------------------------------------

POWER_REPORT := $(PYTHON) scripts/power_report.py --allowance-mw $(POWER_GATE_ALLOWANCE_MW) --idle-ratio 0.25 --quarter-ratio 0.50

# $(call power_runs,RELEASES) gives the --run options of the releases' runs
power_runs = $(foreach release,$(1),$(foreach workload,$(POWER_WORKLOADS),\
    --run $(release) $(workload) $(BUILD_DIR)/signoff/power-$(release)-$(workload)))

# The runs are not started from here, since each takes minutes: a missing
# one fails the report.
power-report: scripts/power_report.py
	$(POWER_REPORT) $(call power_runs,1.4 1.5) --out $(POWER_DIR)/power_report.rst

power-baseline-report: scripts/power_report.py
	$(POWER_REPORT) --baseline $(call power_runs,1.4) --out $(POWER_DIR)/power_baseline.rst

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

POWER_SELFTEST := $(POWER_DIR)/selftest

# Copies the files of release 1.5's idle run that the report reads, and
# adds power to one cell of synthesis logic, to the totals and to its
# groups, so that the idle figure lies 1 mW above its limit and every sum
# still agrees.
define power_damage_idle
import json, sys
folder, baseline = sys.argv[1], json.load(open(sys.argv[2]))
limit = baseline["checks"]["power"]["figures"]["power_mw"]["value"] * 0.25
path = folder + "/report.json"
report = json.load(open(path))
figures = report["checks"]["power"]["figures"]
extra = limit + 1.0 - figures["power_mw"]["value"]
for name in ("power_mw", "internal_power_mw", "combinational_power_mw"):
    figures[name]["value"] += extra
json.dump(report, open(path, "w"), indent=1)
table = folder + "/power/instances.tsv"
lines = open(table).read().split("\n")
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0].startswith("_") and fields[0].endswith("_"):
        for column in (2, 5):
            fields[column] = repr(float(fields[column]) + extra / 1000)
        lines[index] = "\t".join(fields)
        break
open(table, "w").write("\n".join(lines))
print(f"1.5 idle raised by {extra:.3f} mW to {limit + 1.0:.3f} mW, its limit {limit:.3f} mW")
endef
export power_damage_idle

power-report-selftest: scripts/power_report.py scripts/power_config.py
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@printf 'include = "signoff/mlb_lp.limits.toml"\n[power\nworkload = "+test=workload"\n' > $(POWER_SELFTEST)/unreadable.toml
	@if $(PYTHON) scripts/power_config.py --base $(POWER_SELFTEST)/unreadable.toml --from-ns 382.0 --to-ns 3582.0 \
	        --out $(POWER_SELFTEST)/unreadable_out.toml > $(POWER_SELFTEST)/config.log; then \
	    echo "power_config passed a base that is not TOML"; exit 1; \
	fi
	@grep '^FAIL: .*unreadable.toml: not read as TOML' $(POWER_SELFTEST)/config.log || \
	    { echo "the unreadable base was not reported"; exit 1; }
	@$(POWER_REPORT) $(call power_runs,1.4 1.5) --out $(POWER_SELFTEST)/real.rst > $(POWER_SELFTEST)/real.log || true
	@grep -q '^PASS: idle ' $(POWER_SELFTEST)/real.log || \
	    { cat $(POWER_SELFTEST)/real.log; echo "the real idle figure does not pass, so its damage shows nothing"; exit 1; }
	mkdir -p $(POWER_SELFTEST)/original/power $(POWER_SELFTEST)/original/activity $(POWER_SELFTEST)/original/layout
	cd $(BUILD_DIR)/signoff/power-1.5-idle && \
	    cp report.json $(abspath $(POWER_SELFTEST))/original/ && \
	    cp power/instances.tsv power/macro*.lib $(abspath $(POWER_SELFTEST))/original/power/ && \
	    cp activity/run.log activity/run.log.cmd activity/activity.tcl $(abspath $(POWER_SELFTEST))/original/activity/ && \
	    cp layout/final.v $(abspath $(POWER_SELFTEST))/original/layout/
	cp -r $(POWER_SELFTEST)/original $(POWER_SELFTEST)/idle
	cp -r $(POWER_SELFTEST)/original $(POWER_SELFTEST)/cut
	$(PYTHON) -c "$$power_damage_idle" $(POWER_SELFTEST)/idle $(BUILD_DIR)/signoff/power-1.4-idle/report.json
	@if $(POWER_REPORT) $(subst $(BUILD_DIR)/signoff/power-1.5-idle,$(POWER_SELFTEST)/idle,$(call power_runs,1.4 1.5)) \
	        --out $(POWER_SELFTEST)/idle.rst > $(POWER_SELFTEST)/idle.log; then \
	    cat $(POWER_SELFTEST)/idle.log; echo "power_report passed a 1.5 idle figure above 25% of 1.4"; exit 1; \
	fi
	@grep '^FAIL: idle [0-9.]* mW, limit [0-9.]* mW$$' $(POWER_SELFTEST)/idle.log || \
	    { cat $(POWER_SELFTEST)/idle.log; echo "the idle figure was not the failure reported"; exit 1; }
	sed -i '$$d' $(POWER_SELFTEST)/cut/power/instances.tsv
	printf 'u_csr.cut_short\tDFFHQNx1_ASAP7_75t_R\t1.0e-6\n' >> $(POWER_SELFTEST)/cut/power/instances.tsv
	@if $(POWER_REPORT) $(subst $(BUILD_DIR)/signoff/power-1.5-idle,$(POWER_SELFTEST)/cut,$(call power_runs,1.4 1.5)) \
	        --out $(POWER_SELFTEST)/cut.rst > $(POWER_SELFTEST)/cut.log; then \
	    echo "power_report passed an instance line cut short"; exit 1; \
	fi
	@grep '^FAIL: .*instances.tsv line [0-9]*: 3 fields' $(POWER_SELFTEST)/cut.log || \
	    { cat $(POWER_SELFTEST)/cut.log; echo "the line cut short was not reported"; exit 1; }
	@rm $(POWER_SELFTEST)/original/power/instances.tsv
	@if $(POWER_REPORT) $(subst $(BUILD_DIR)/signoff/power-1.5-idle,$(POWER_SELFTEST)/original,$(call power_runs,1.4 1.5)) \
	        --out $(POWER_SELFTEST)/missing.rst > $(POWER_SELFTEST)/missing.log; then \
	    echo "power_report passed a run without instances.tsv"; exit 1; \
	fi
	@grep '^FAIL: .*instances.tsv: No such file' $(POWER_SELFTEST)/missing.log || \
	    { cat $(POWER_SELFTEST)/missing.log; echo "the missing table was not reported"; exit 1; }
	@echo "power_config failed on a base that is not TOML, and power_report on a 1.5 idle figure above its limit, a line cut short and a missing table, as they must"

# ----------------------------------------------------------------------------
# Static IR drop at line rate, and its worst instance traced to the grid
# ----------------------------------------------------------------------------

# The sign-off run charges the grid with the whole workload run. The line
# rate target of specification Section 16.6 is taken in the bench's steady
# window, so the IR check also runs on the line-rate configuration, in a
# folder of its own.
IR_LINE_RATE_DIR := $(BUILD_DIR)/signoff/ir-1.5-workload
IR_TRACE_DIR     := $(POWER_DIR)/ir_trace

$(IR_LINE_RATE_DIR)/report.json: $(POWER_DIR)/1.5-workload/$(notdir $(LP_CONFIG)) $(wildcard $(LP_DIR)/final/mlb.def)
	@test -f $(LP_DIR)/final/mlb.def || { echo "no final layout of release 1.5; run make lp first"; exit 1; }
	@mkdir -p $(IR_TRACE_DIR)
	$(SIGNOFF) run $< --only power,ir -j $(POWER_RUN_JOBS) --out $(@D) > $(IR_TRACE_DIR)/line_rate.log 2>&1 || \
	    { tail -20 $(IR_TRACE_DIR)/line_rate.log; rm -f $@; exit 1; }
	@tail -3 $(IR_TRACE_DIR)/line_rate.log

# The worst instance of each rail, in the sign-off run and at line rate
lp-ir-trace: $(IR_LINE_RATE_DIR)/report.json scripts/ir_trace.py
	@test -d $(LP_DIR)/signoff/full/ir || { echo "no IR run of the sign-off: run make signoff-lp first"; exit 1; }
	@mkdir -p $(IR_TRACE_DIR)
	$(PYTHON) scripts/ir_trace.py --def $(LP_DIR)/final/mlb.def --ir $(LP_DIR)/signoff/full/ir | tee $(IR_TRACE_DIR)/whole.txt
	$(PYTHON) scripts/ir_trace.py --def $(LP_DIR)/final/mlb.def --ir $(IR_LINE_RATE_DIR)/ir | tee $(IR_TRACE_DIR)/line_rate.txt

# The trace must fail on a node line cut short, a log without its supply
# voltage, a worst node that disagrees with the log, and a DEF without
# the stripes of VSS.
lp-ir-trace-selftest: scripts/ir_trace.py
	@test -d $(LP_DIR)/signoff/full/ir || { echo "no IR run of the sign-off: run make signoff-lp first"; exit 1; }
	@rm -rf $(IR_TRACE_DIR)/selftest && mkdir -p $(IR_TRACE_DIR)/selftest
	@set -e; cd $(IR_TRACE_DIR)/selftest; \
	for damage in cut supply worst; do mkdir $$damage; cp $(abspath $(LP_DIR))/signoff/full/ir/V*.log $(abspath $(LP_DIR))/signoff/full/ir/V*.voltage.csv $$damage/; done; \
	sed -i '3s/,[^,]*$$//' cut/VDD.voltage.csv; \
	sed -i '/^Supply voltage/d' supply/VDD.log; \
	sed -i 's/^Worstcase IR drop *: .*/Worstcase IR drop: 1.00e-03 V/' worst/VSS.log; \
	awk '/^    - VSS [(]/{skip=1} skip && /;[ ]*$$/{skip=0; next} !skip' $(abspath $(LP_DIR))/final/mlb.def > no_vss.def
	@for damage in cut supply worst; do \
	    if $(PYTHON) scripts/ir_trace.py --def $(LP_DIR)/final/mlb.def --ir $(IR_TRACE_DIR)/selftest/$$damage \
	            > $(IR_TRACE_DIR)/selftest/$$damage.log; then \
	        echo "ir_trace passed the damage $$damage"; exit 1; fi; \
	    tail -1 $(IR_TRACE_DIR)/selftest/$$damage.log; \
	done
	@if $(PYTHON) scripts/ir_trace.py --def $(IR_TRACE_DIR)/selftest/no_vss.def --ir $(LP_DIR)/signoff/full/ir \
	        > $(IR_TRACE_DIR)/selftest/no_vss.log; then echo "ir_trace passed a DEF without VSS stripes"; exit 1; fi
	@tail -1 $(IR_TRACE_DIR)/selftest/no_vss.log
	@echo "ir_trace failed on a node line cut short, a log without its supply, a worst drop unlike the log's and a DEF without VSS stripes, as it must"
