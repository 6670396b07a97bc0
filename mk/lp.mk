# ============================================================================
# lp.mk    Release 1.5, register-file clock gating, level mlb_lp
# ============================================================================

# Included after fast.mk. The level runs the Makefile's own stages on a copy
# of the released sources with the patches of releases 1.1, 1.3, 1.4 and
# 1.5 applied, with the grade's functional constraints and its own build
# folder.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

LP_DIR    := $(BUILD_DIR)/lp
LP_SRC    := $(LP_DIR)/src
LP_CONFIG := signoff/mlb_lp.toml

LP_PATCH_ORDER := eco/1.5/rtl.patch eco/1.5/model.patch eco/1.5/tb.patch eco/1.5/cases.patch eco/1.5/design.patch
LP_PATCHES     := $(filter $(wildcard eco/1.5/*.patch),$(LP_PATCH_ORDER))
LP_RTL         := $(addprefix $(LP_SRC)/rtl/,$(notdir $(RTL)) mlb_macro_gate.sv)

LP_SETTINGS := LEVEL=mlb_lp BUILD_DIR=$(LP_DIR) ECO_DIR=$(ECO_DIR) SDC_FUNC=$(FAST_SDC) PERIOD_NS=$(FAST_PERIOD) \
               RTL="$(LP_RTL)" RESET_RTL="$(LP_RTL)" SIGNOFF_CONFIG=$(LP_CONFIG)
LP_MAKE      = $(MAKE) --no-print-directory $(LP_SETTINGS)

.PHONY: lp-sources lp-function

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),mlb)
$(eval $(call content,$(LP_SRC)/inputs.sha256,$(ECO_RELEASED) $(ECO_PATCHES) eco/design.json $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES)))

$(LP_SRC)/applied: $(LP_SRC)/inputs.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json $@
	mkdir -p $(LP_SRC)/tests
	cp -r rtl tb model $(LP_SRC)/
	cp -r tests/cases $(LP_SRC)/tests/
	cp eco/design.json $(LP_SRC)/design.json
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(LP_RTL): $(LP_SRC)/applied ;
endif

lp-sources: $(LP_SRC)/applied

# Design, bench, mutants and coverage of the patched sources
lp-function: $(LP_SRC)/applied
	$(SIGNOFF) run $(LP_CONFIG) --only design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff/lp-function

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: lp lp-place lp-groute

# Synthesis, floorplan, spare cells, scan and placement with its timing and
# picture
lp-place: lp-sources
	$(LP_MAKE) place timing image

# Clock trees with the gates hung to the schedule, hold repair and global
# route, with the congestion map
lp-groute: lp-sources
	$(LP_MAKE) timing cts groute

lp: lp-sources
	$(LP_MAKE) route gds routed-image
