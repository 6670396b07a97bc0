# ============================================================================
# deep_proof.mk    Proof of the release 1.6 clock gates
# ============================================================================

# Included after deep.mk. Every one of the 38 register-file port enables is
# proved to imply the enable of the gate that drives its clock pin.

.PHONY: deep-gate-proof deep-gate-proof-selftest

DEEP_GATE_PROOF := $(DEEP_DIR)/gate_proof

deep-gate-proof: $(DEEP_SRC)/applied scripts/gate_enable_proof.py
	rm -rf $(DEEP_GATE_PROOF) && mkdir -p $(DEEP_GATE_PROOF)
	$(GATE_PROOF) $(DEEP_SRC)/rtl --ports 38 --out $(DEEP_GATE_PROOF)/work | tee $(DEEP_GATE_PROOF)/proof.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# $(call deep_damaged_gate_proof,NAME,FILE,SED,DAMAGED_LINE,PORT,COUNT) runs
# the proof on a copy of the patched RTL with SED applied to FILE. The copy
# must hold DAMAGED_LINE, and the proof must fail on COUNT ports, each
# matching PORT.
define deep_damaged_gate_proof
	rm -rf $(DEEP_GATE_PROOF)_$(1) && mkdir -p $(DEEP_GATE_PROOF)_$(1)/rtl
	cp $(DEEP_SRC)/rtl/*.sv $(DEEP_GATE_PROOF)_$(1)/rtl/
	sed -i '$(3)' $(DEEP_GATE_PROOF)_$(1)/rtl/$(2)
	@! cmp -s $(DEEP_SRC)/rtl/$(2) $(DEEP_GATE_PROOF)_$(1)/rtl/$(2) && grep -qF '$(4)' $(DEEP_GATE_PROOF)_$(1)/rtl/$(2) || \
	    { echo "damage $(1) was not applied to $(2)"; exit 1; }
	@if $(GATE_PROOF) $(DEEP_GATE_PROOF)_$(1)/rtl --ports 38 --out $(DEEP_GATE_PROOF)_$(1)/work > $(DEEP_GATE_PROOF)_$(1)/proof.log; then \
	    cat $(DEEP_GATE_PROOF)_$(1)/proof.log; echo "the gate proof passed damage $(1)"; exit 1; \
	fi
	@test $$(grep -cE '^FAIL +$(5) ' $(DEEP_GATE_PROOF)_$(1)/proof.log) -eq $(6) && \
	    test $$(grep -c '^FAIL' $(DEEP_GATE_PROOF)_$(1)/proof.log) -eq $(6) || \
	    { cat $(DEEP_GATE_PROOF)_$(1)/proof.log; echo "damage $(1) did not fail on the $(6) ports of $(5) alone"; exit 1; }
	@echo "the gate proof failed on damage $(1) at $(6) ports, as it must"
endef

# The high link macro's read gate loses its continue_ok term, the write
# gate of slice 7's low data macro opens for high cells alone, the read
# gate of the same macro follows the high enable, and the statistics read
# clock bypasses its gate. Each fails within a few cycles of reset, since
# the first cells are low.
DEEP_LINK_READ_DAMAGE   := /u_link_ram_high (/,/);/s/(link_read_clock_enable)/(sched_beat_ok \& output_space_ok \& sched_start_ok)/
DEEP_LINK_READ_DAMAGED  := .read_clock_enable  (sched_beat_ok & output_space_ok & sched_start_ok),
DEEP_DATA_WRITE_DAMAGE  := /u_data_ram_low \[7:0\] (/,/);/s/\.write_clock_enable (write_low)/.write_clock_enable ({write_high, {7{write_low}}})/
DEEP_DATA_WRITE_DAMAGED := .write_clock_enable ({write_high, {7{write_low}}}),
DEEP_DATA_READ_DAMAGE   := /u_data_ram_low \[7:0\] (/,/);/s/\.read_clock_enable  (data_read_low)/.read_clock_enable  ({data_read_high[7], data_read_low[6:0]})/
DEEP_DATA_READ_DAMAGED  := .read_clock_enable  ({data_read_high[7], data_read_low[6:0]}),

DEEP_GATE_DAMAGES := link_read data_write data_read stats_read_clock

.PHONY: $(addprefix deep-gate-proof-damaged-,$(DEEP_GATE_DAMAGES))

deep-gate-proof-damaged-link_read: $(DEEP_SRC)/applied scripts/gate_enable_proof.py
	$(call deep_damaged_gate_proof,link_read,mlb_bufmgr.sv,$(DEEP_LINK_READ_DAMAGE),$(DEEP_LINK_READ_DAMAGED),u_bufmgr\.u_link_ram_high\.u_macro +read,1)

deep-gate-proof-damaged-data_write: $(DEEP_SRC)/applied scripts/gate_enable_proof.py
	$(call deep_damaged_gate_proof,data_write,mlb_bufmgr.sv,$(DEEP_DATA_WRITE_DAMAGE),$(DEEP_DATA_WRITE_DAMAGED),u_bufmgr\.u_data_ram_low\[7\]\.u_macro +write,1)

deep-gate-proof-damaged-data_read: $(DEEP_SRC)/applied scripts/gate_enable_proof.py
	$(call deep_damaged_gate_proof,data_read,mlb_bufmgr.sv,$(DEEP_DATA_READ_DAMAGE),$(DEEP_DATA_READ_DAMAGED),u_bufmgr\.u_data_ram_low\[7\]\.u_macro +read,1)

deep-gate-proof-damaged-stats_read_clock: $(DEEP_SRC)/applied scripts/gate_enable_proof.py
	$(call deep_damaged_gate_proof,stats_read_clock,mlb_ram_64x64.sv,$(STATS_CLOCK_DAMAGE),$(STATS_CLOCK_DAMAGED),u_stats\.u_stats_ram\.u_macro +read,1)

# The damaged copies are independent, so make -j4 runs them side by side.
deep-gate-proof-selftest: $(addprefix deep-gate-proof-damaged-,$(DEEP_GATE_DAMAGES))
	@echo "the gate proof failed on each of its $(words $(DEEP_GATE_DAMAGES)) damaged copies, as it must"
