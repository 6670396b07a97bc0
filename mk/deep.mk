# ============================================================================
# deep.mk    Release 1.6, deep-buffer derivative, level mlb_deep
# ============================================================================

# Included after lp.mk. The level runs the Makefile's own stages on a copy
# of the released sources with the patches of releases 1.1, 1.3, 1.4, 1.5
# and 1.6 applied, with the grade's functional constraints and its own
# build folder.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

DEEP_DIR    := $(BUILD_DIR)/deep
DEEP_SRC    := $(DEEP_DIR)/src
DEEP_CONFIG := signoff/mlb_deep.toml

DEEP_PATCH_ORDER := eco/1.6/rtl.patch eco/1.6/model.patch eco/1.6/tb.patch eco/1.6/cases.patch eco/1.6/design.patch
DEEP_PATCHES     := $(filter $(wildcard eco/1.6/*.patch),$(DEEP_PATCH_ORDER))
DEEP_RTL         := $(addprefix $(DEEP_SRC)/rtl/,$(notdir $(RTL)) mlb_macro_gate.sv)

DEEP_SETTINGS := LEVEL=mlb_deep BUILD_DIR=$(DEEP_DIR) ECO_DIR=$(ECO_DIR) SDC_FUNC=$(FAST_SDC) PERIOD_NS=$(FAST_PERIOD) \
                 RTL="$(DEEP_RTL)" RESET_RTL="$(DEEP_RTL)" SIGNOFF_CONFIG=$(DEEP_CONFIG) \
                 EXTRA_CELL_MODELS=$(DEEP_SRC)/tb/cells/ICGx8DC_ASAP7_75t_L.sv
DEEP_MAKE      = $(MAKE) --no-print-directory $(DEEP_SETTINGS)

.PHONY: deep-sources deep-function

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),mlb)
$(eval $(call content,$(DEEP_SRC)/inputs.sha256,$(ECO_RELEASED) $(ECO_PATCHES) eco/design.json $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES) $(DEEP_PATCHES)))

$(DEEP_SRC)/applied: $(DEEP_SRC)/inputs.sha256
	rm -rf $(DEEP_SRC)/rtl $(DEEP_SRC)/tb $(DEEP_SRC)/model $(DEEP_SRC)/tests $(DEEP_SRC)/design.json $@
	mkdir -p $(DEEP_SRC)/tests
	cp -r rtl tb model $(DEEP_SRC)/
	cp -r tests/cases $(DEEP_SRC)/tests/
	cp eco/design.json $(DEEP_SRC)/design.json
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) $(LP_PATCHES) $(DEEP_PATCHES); do \
	    patch -d $(DEEP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(DEEP_RTL): $(DEEP_SRC)/applied ;
endif

deep-sources: $(DEEP_SRC)/applied

# Design, bench, mutants and coverage of the patched sources
deep-function: $(DEEP_SRC)/applied
	$(SIGNOFF) run $(DEEP_CONFIG) --only design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff/deep-function
