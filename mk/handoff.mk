# ============================================================================
# handoff.mk    Hand-off views of the final layout and their read-backs
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

HANDOFF_DIR  := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
STA          ?= sta

HANDOFF_MODELS := $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF_DIR)/mlb_$(mode)_$(corner).lib))
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,mlb.v mlb.spef mlb.gds $(notdir $(SDC_FUNC) $(SDC_SHIFT)))
HANDOFF_VIEWS  := $(HANDOFF_DIR)/mlb.lef $(HANDOFF_MODELS) $(HANDOFF_COPIES)

# The timer reads every model and lists the arcs of every port, and those of
# each model are held against the netlist in the same mode and corner. These
# ports are shown with their paths: two data bits and a handshake of each
# stream, and the other interfaces in each direction.
HANDOFF_PORTS   := mir_tdata[0] mir_tdata[511] mir_tvalid lb_slot_grant axil_wdata[0] axil_awaddr[15] tod_load_time[0] \
                   lb_tdata[0] lb_tdata[511] lb_tvalid mir_tready axil_rdata[0] axil_bvalid tod_load_ready
HANDOFF_COMPARED := func_ss func_ff shift_ss shift_ff
HANDOFF_TABLES   := $(foreach arcs,$(HANDOFF_COMPARED),$(HANDOFF_WORK)/arcs_netlist_$(arcs).txt) \
                    $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/arcs_model_$(patsubst mlb_%.lib,%,$(notdir $(model))).txt)
HANDOFF_PASSED   := $(HANDOFF_WORK)/lef_readback.passed $(HANDOFF_WORK)/gds_readback.passed \
                    $(foreach arcs,$(HANDOFF_COMPARED),$(HANDOFF_WORK)/arcs_$(arcs).passed)
HANDOFF_SDC_COPIES := $(addprefix $(HANDOFF_WORK)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT)))

# The copy without driving cells of the constraints of a mode: $(call handoff_sdc,MODE)
handoff_sdc = $(HANDOFF_WORK)/$(notdir $(SDC_$(if $(filter func,$(1)),FUNC,SHIFT)))

.PHONY: handoff-views handoff-selftest
.SECONDARY: $(HANDOFF_TABLES) $(HANDOFF_SDC_COPIES)

# $(call handoff_step,NAME,COMMAND,LOG) runs COMMAND into LOG and notes its
# time. The log stays when the step fails, and pipefail keeps the status.
define handoff_step
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(3); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_LOGS)/times.txt; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/mlb.lef: $(FINAL_DIR)/mlb.odb flow/handoff_lef.tcl
	$(call handoff_step,write_lef,FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(call run_layout,flow/handoff_lef.tcl),$(HANDOFF_LOGS)/write_lef.log)
	@test -s $@ || { echo "no LEF was written to $@"; exit 1; }

# The models are written from copies of the constraints without their
# set_driving_cell lines, so that each arc starts at its pin.
$(HANDOFF_SDC_COPIES): $(HANDOFF_WORK)/%: $(dir $(SDC_FUNC))%
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell /d' $< > $@
	@if cmp -s $< $@; then echo "$< has no set_driving_cell line to leave out"; exit 1; fi
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

# $(call handoff_model,MODE) writes the model of MODE at the corner of the
# target's stem, ss or ff, in a session of its own.
define handoff_model
	$(call handoff_step,write_$(1)_$*,FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) \
	    HANDOFF_CORNER=$(if $(filter ss,$*),slow,fast) HANDOFF_SDC=$(call handoff_sdc,$(1)) \
	    $(call run_layout,flow/handoff_model.tcl),$(HANDOFF_LOGS)/write_$(1)_$*.log)
	@test -s $@ || { echo "no model was written to $@"; exit 1; }
endef

HANDOFF_MODEL_INPUTS := $(FINAL_DIR)/mlb.odb $(FINAL_DIR)/mlb.spef flow/handoff_model.tcl $(FLOW_LIBS)

$(HANDOFF_DIR)/mlb_func_%.lib: $(call handoff_sdc,func) $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,func)

$(HANDOFF_DIR)/mlb_shift_%.lib: $(call handoff_sdc,shift) $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,shift)

$(addprefix $(HANDOFF_DIR)/,mlb.v mlb.spef mlb.gds): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The constraints are handed off as the timer writes them, resolved, so that
# they read without the helper script that the project's copies source.
$(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT))): $(HANDOFF_DIR)/%: $(dir $(SDC_FUNC))% \
        $(FINAL_DIR)/mlb.odb $(FINAL_DIR)/mlb.spef flow/handoff_sdc.tcl $(FLOW_LIBS)
	$(call handoff_step,write_$(basename $*),FINAL_DIR=$(FINAL_DIR) HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ \
	    $(call run_layout,flow/handoff_sdc.tcl),$(HANDOFF_LOGS)/write_$(basename $*).log)
	@grep -q '^create_clock -name core_clk ' $@ || { echo "$@ has no core_clk"; exit 1; }
	@if grep -q '/opt/\|^source' $@; then echo "$@ still sources a script"; exit 1; fi

# ----------------------------------------------------------------------------
# Read-backs
# ----------------------------------------------------------------------------

# The router reads the LEF beside the kit's technology and cells, and routes
# to a pin on each edge of the block: $(call LEF_READBACK,LEF,DRC_REPORT)
LEF_READBACK = READBACK_LEF=$(1) READBACK_DRC=$(2) $(call run_layout,flow/handoff_lef_readback.tcl)

$(HANDOFF_WORK)/lef_readback.passed: $(HANDOFF_DIR)/mlb.lef flow/handoff_lef_readback.tcl
	$(call handoff_step,readback_lef,$(call LEF_READBACK,$<,$(HANDOFF_LOGS)/pin_access_drc.rpt),$(HANDOFF_LOGS)/readback_lef.log)
	@grep -qx 'LEF READBACK PASS' $(HANDOFF_LOGS)/readback_lef.log
	touch $@

# KLayout reads the GDS, whose outline must match the LEF.
GDS_READBACK = klayout -b -rd gds=$(1) -rd lef=$(2) -r scripts/gds_readback.py

$(HANDOFF_WORK)/gds_readback.passed: $(HANDOFF_DIR)/mlb.gds $(HANDOFF_DIR)/mlb.lef scripts/gds_readback.py
	$(call handoff_step,readback_gds,$(call GDS_READBACK,$<,$(HANDOFF_DIR)/mlb.lef),$(HANDOFF_LOGS)/readback_gds.log)
	@grep -qx 'GDS READBACK PASS' $(HANDOFF_LOGS)/readback_gds.log
	touch $@

# $(call port_timing,VIEW,MODE,CORNER) times every port in the timer, on the
# model in a top of its own or on the netlist with its SPEF, at SS or FF, with
# the constraints that the models were written from.
define port_timing
	$(call handoff_step,readback_$(1)_$(2)_$(3),READBACK_VIEW=$(1) READBACK_MODEL=$(HANDOFF_DIR)/mlb_$(2)_$(3).lib \
	    READBACK_PROCESS=$(if $(filter ss,$(3)),SS,FF) READBACK_SDC=$(call handoff_sdc,$(2)) \
	    READBACK_PORTS='$(HANDOFF_PORTS)' READBACK_TABLE=$@ HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(STA) -no_splash -exit -threads 4 flow/handoff_port_timing.tcl,$(HANDOFF_LOGS)/readback_$(1)_$(2)_$(3).log)
	@if grep -q '^Error' $(HANDOFF_LOGS)/readback_$(1)_$(2)_$(3).log; then echo "the timer stopped on an error"; exit 1; fi
	@test -s $@ || { echo "no arcs were written to $@"; exit 1; }
endef

$(HANDOFF_WORK)/arcs_model_func_%.txt: $(HANDOFF_DIR)/mlb_func_%.lib $(call handoff_sdc,func) flow/handoff_port_timing.tcl
	$(call port_timing,model,func,$*)

$(HANDOFF_WORK)/arcs_model_shift_%.txt: $(HANDOFF_DIR)/mlb_shift_%.lib $(call handoff_sdc,shift) flow/handoff_port_timing.tcl
	$(call port_timing,model,shift,$*)

HANDOFF_NETLIST := $(HANDOFF_DIR)/mlb.v $(HANDOFF_DIR)/mlb.spef flow/handoff_port_timing.tcl

$(HANDOFF_WORK)/arcs_netlist_func_%.txt: $(call handoff_sdc,func) $(HANDOFF_NETLIST)
	$(call port_timing,netlist,func,$*)

$(HANDOFF_WORK)/arcs_netlist_shift_%.txt: $(call handoff_sdc,shift) $(HANDOFF_NETLIST)
	$(call port_timing,netlist,shift,$*)

COMPARE_ARCS = $(PYTHON) scripts/compare_port_arcs.py --level $(LEVEL)

$(HANDOFF_WORK)/arcs_%.passed: $(HANDOFF_WORK)/arcs_model_%.txt $(HANDOFF_WORK)/arcs_netlist_%.txt scripts/compare_port_arcs.py
	$(call handoff_step,compare_$*,$(COMPARE_ARCS) $(wordlist 1,2,$^) --show '$(HANDOFF_PORTS)' \
	    --table $(HANDOFF_LOGS)/arcs_$*.txt,$(HANDOFF_LOGS)/readback_arcs_$*.log)
	touch $@

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_TABLES) $(HANDOFF_PASSED)
	@echo "hand-off views in $(HANDOFF_DIR), read-back logs in $(HANDOFF_LOGS)"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A damaged LEF, without its M3 obstruction and 1000 um wider, must fail the
# LEF read-back and the GDS outline check. A model arc table with 10 ps more
# on the late clock-to-output arc of lb_tdata[0] must fail the comparison.
# The target passes only if all three checks fail on the damage.
HANDOFF_DAMAGED := $(HANDOFF_WORK)/damaged

handoff-selftest: $(HANDOFF_PASSED)
	@mkdir -p $(HANDOFF_DAMAGED)
	sed -e '/^    LAYER M3 ;$$/,+1d' -e 's/^  SIZE /  SIZE 1/' $(HANDOFF_DIR)/mlb.lef > $(HANDOFF_DAMAGED)/mlb.lef
	awk '$$1 == "lb_tdata[0]" && $$2 == "late" { $$4 = sprintf("%.2f", $$4 + 10) } { print }' \
	    $(HANDOFF_WORK)/arcs_model_func_ss.txt > $(HANDOFF_DAMAGED)/arcs_model_func_ss.txt
	@if cmp -s $(HANDOFF_DIR)/mlb.lef $(HANDOFF_DAMAGED)/mlb.lef || \
	    cmp -s $(HANDOFF_WORK)/arcs_model_func_ss.txt $(HANDOFF_DAMAGED)/arcs_model_func_ss.txt; then \
	    echo "the damage was not applied"; exit 1; fi
	@if $(call LEF_READBACK,$(HANDOFF_DAMAGED)/mlb.lef,$(HANDOFF_DAMAGED)/pin_access_drc.rpt) > $(HANDOFF_DAMAGED)/lef_readback.log 2>&1; then \
	    echo "the LEF read-back passed a damaged LEF"; exit 1; fi
	@grep -q 'no obstruction on M3' $(HANDOFF_DAMAGED)/lef_readback.log || \
	    { echo "the LEF read-back did not find the missing M3 obstruction"; exit 1; }
	@echo "the LEF read-back failed on the damaged LEF, as it must"
	@if $(call GDS_READBACK,$(HANDOFF_DIR)/mlb.gds,$(HANDOFF_DAMAGED)/mlb.lef) > $(HANDOFF_DAMAGED)/gds_readback.log 2>&1; then \
	    echo "the GDS read-back passed a LEF of another size"; exit 1; fi
	@grep -q 'outline differs from the LEF size' $(HANDOFF_DAMAGED)/gds_readback.log || \
	    { echo "the GDS read-back did not find the size"; exit 1; }
	@echo "the GDS read-back failed on the damaged LEF, as it must"
	@if $(COMPARE_ARCS) $(HANDOFF_DAMAGED)/arcs_model_func_ss.txt $(HANDOFF_WORK)/arcs_netlist_func_ss.txt \
	    > $(HANDOFF_DAMAGED)/arcs_func_ss.txt; then \
	    echo "the arc comparison passed a damaged model table"; exit 1; fi
	@grep -q '^FAULT lb_tdata\[0\] late differs by +10' $(HANDOFF_DAMAGED)/arcs_func_ss.txt || \
	    { echo "the arc comparison did not name lb_tdata[0]"; exit 1; }
	@echo "the arc comparison failed on the damaged model table, as it must"
