# ============================================================================
# lp_proof.mk    Proofs of the release 1.5 clock gates
# ============================================================================

# Included after lp.mk. Every register-file port's enable is proved to
# imply the enable of the gate that drives its clock pin, for every state
# where possible and by k-induction from reset otherwise. The scheduler
# with its gated bucket levels is proved equal to the one without them.

.PHONY: lp-gate-proof lp-gate-proof-selftest

LP_GATE_PROOF := $(LP_DIR)/gate_proof
GATE_PROOF     = $(PYTHON) scripts/gate_enable_proof.py

lp-gate-proof: $(LP_SRC)/applied scripts/gate_enable_proof.py
	rm -rf $(LP_GATE_PROOF) && mkdir -p $(LP_GATE_PROOF)
	$(GATE_PROOF) $(LP_SRC)/rtl --out $(LP_GATE_PROOF)/work | tee $(LP_GATE_PROOF)/proof.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# $(call damaged_gate_proof,NAME,FILE,SED,DAMAGED_LINE,PORT) runs the proof
# on a copy of the patched RTL with SED applied to FILE. The copy must hold
# DAMAGED_LINE, and the proof must fail on PORT alone.
define damaged_gate_proof
	rm -rf $(LP_GATE_PROOF)_$(1) && mkdir -p $(LP_GATE_PROOF)_$(1)/rtl
	cp $(LP_SRC)/rtl/*.sv $(LP_GATE_PROOF)_$(1)/rtl/
	sed -i '$(3)' $(LP_GATE_PROOF)_$(1)/rtl/$(2)
	@! cmp -s $(LP_SRC)/rtl/$(2) $(LP_GATE_PROOF)_$(1)/rtl/$(2) && grep -qF '$(4)' $(LP_GATE_PROOF)_$(1)/rtl/$(2) || \
	    { echo "damage $(1) was not applied to $(2)"; exit 1; }
	@if $(GATE_PROOF) $(LP_GATE_PROOF)_$(1)/rtl --out $(LP_GATE_PROOF)_$(1)/work > $(LP_GATE_PROOF)_$(1)/proof.log; then \
	    cat $(LP_GATE_PROOF)_$(1)/proof.log; echo "the gate proof passed damage $(1)"; exit 1; \
	fi
	@grep -E '^FAIL +$(5) ' $(LP_GATE_PROOF)_$(1)/proof.log && test $$(grep -c '^FAIL' $(LP_GATE_PROOF)_$(1)/proof.log) -eq 1 || \
	    { cat $(LP_GATE_PROOF)_$(1)/proof.log; echo "damage $(1) did not fail on $(5) alone"; exit 1; }
	@echo "the gate proof failed on damage $(1), as it must"
endef

# Each damage is a sed expression and the line it must leave. The link read
# gate loses its continue_ok term, the statistics write gate keeps s3_valid
# alone, and the statistics read clock bypasses its gate.
LINK_READ_DAMAGE    := s/(sched_start_ok | continue_ok);/sched_start_ok;/
LINK_READ_DAMAGED   := assign link_read_clock_enable = sched_beat_ok & output_space_ok & sched_start_ok;
STATS_WRITE_DAMAGE  := s/\.write_clock_enable (write_enable)/.write_clock_enable (s3_valid)/
STATS_WRITE_DAMAGED := .write_clock_enable (s3_valid),
STATS_CLOCK_DAMAGE  := s/\.rclk      (read_clk)/.rclk      (clk)/
STATS_CLOCK_DAMAGED := .rclk      (clk),

lp-gate-proof-selftest: $(LP_SRC)/applied scripts/gate_enable_proof.py
	$(call damaged_gate_proof,link_read,mlb_bufmgr.sv,$(LINK_READ_DAMAGE),$(LINK_READ_DAMAGED),u_bufmgr\.u_link_ram\.u_macro +read)
	$(call damaged_gate_proof,stats_write,mlb_stats.sv,$(STATS_WRITE_DAMAGE),$(STATS_WRITE_DAMAGED),u_stats\.u_stats_ram\.u_macro +write)
	$(call damaged_gate_proof,stats_read_clock,mlb_ram_64x64.sv,$(STATS_CLOCK_DAMAGE),$(STATS_CLOCK_DAMAGED),u_stats\.u_stats_ram\.u_macro +read)

# ----------------------------------------------------------------------------
# Bucket level gates
# ----------------------------------------------------------------------------

.PHONY: lp-bucket-proof lp-bucket-proof-selftest

# The gated scheduler is proved equal to the grade's by sequential
# equivalence with matched registers. Release 1.5 changes the scheduler
# only by the level gates, so the grade's copy is the one without them.
LP_BUCKET_PROOF := $(LP_DIR)/bucket_proof
BUCKET_PROOF     = $(PYTHON) scripts/bucket_gate_proof.py --gold $(FAST_SRC)/rtl/mlb_sched.sv

lp-bucket-proof: $(LP_SRC)/applied $(FAST_SRC)/applied scripts/bucket_gate_proof.py scripts/loop_proof.py
	rm -rf $(LP_BUCKET_PROOF) && mkdir -p $(LP_BUCKET_PROOF)
	$(BUCKET_PROOF) --gate $(LP_SRC)/rtl/mlb_sched.sv --out $(LP_BUCKET_PROOF)/work | tee $(LP_BUCKET_PROOF)/proof.log

# A copy whose hold leaves out the charge must fail on the levels, since a
# full bucket would then keep its level through a charge.
BUCKET_DAMAGE  := s/(rate_nonzero \& (charge == '0))/rate_nonzero/
BUCKET_DAMAGED := assign level_kept     = level_at_burst & (~csr_bucket_enable[c] | rate_nonzero);

lp-bucket-proof-selftest: $(LP_SRC)/applied $(FAST_SRC)/applied scripts/bucket_gate_proof.py scripts/loop_proof.py
	rm -rf $(LP_BUCKET_PROOF)_damaged && mkdir -p $(LP_BUCKET_PROOF)_damaged
	sed -e "$(BUCKET_DAMAGE)" $(LP_SRC)/rtl/mlb_sched.sv > $(LP_BUCKET_PROOF)_damaged/mlb_sched.sv
	@grep -qF "$(BUCKET_DAMAGED)" $(LP_BUCKET_PROOF)_damaged/mlb_sched.sv || { echo "the damage was not applied"; exit 1; }
	@if $(BUCKET_PROOF) --gate $(LP_BUCKET_PROOF)_damaged/mlb_sched.sv --out $(LP_BUCKET_PROOF)_damaged/work \
	        > $(LP_BUCKET_PROOF)_damaged/proof.log; then \
	    cat $(LP_BUCKET_PROOF)_damaged/proof.log; echo "the bucket proof passed a hold without its charge term"; exit 1; \
	fi
	@grep -E '^FAIL mlb_sched: not proven' $(LP_BUCKET_PROOF)_damaged/proof.log && \
	    grep -E '^unproven: .*g_bucket\[0\]\.level\b' $(LP_BUCKET_PROOF)_damaged/proof.log > /dev/null || \
	    { cat $(LP_BUCKET_PROOF)_damaged/proof.log; echo "the damage did not fail on the levels"; exit 1; }
	@echo "the bucket proof failed on the hold without its charge term, as it must"
