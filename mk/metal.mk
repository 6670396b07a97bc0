# ============================================================================
# metal.mk    Release 1.3 metal-only ECO on the compact derivative
# ============================================================================

# Included after compact.mk. The ECO starts from the routed database of
# release 1.2 in COMPACT_DIR, which compact.mk rebuilds.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

METAL_DIR      := $(BUILD_DIR)/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_PATCHES  := eco/1.3/rtl.patch eco/1.3/model.patch eco/1.3/tb.patch eco/1.3/cases.patch eco/1.3/design.patch
METAL_RTL      := $(addprefix $(METAL_SRC)/rtl/,$(notdir $(RTL)))
METAL_CONFIG   := signoff/mlb_compact_eco.toml

.PHONY: metal-sources metal-function metal-synth

# ----------------------------------------------------------------------------
# Patched copy of the 1.1 sources
# ----------------------------------------------------------------------------

# The 1.1 patches go first, then those of 1.3, on a copy of the released
# files; the 1.1 design description is the base of the 1.3 one.
ifeq ($(LEVEL),mlb)
$(eval $(call content,$(METAL_SRC)/inputs.sha256,$(ECO_RELEASED) $(ECO_PATCHES) eco/design.json $(METAL_PATCHES)))

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(METAL_SRC)/design.json $@
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	cp eco/design.json $(METAL_SRC)/design.json
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(METAL_RTL): $(METAL_SRC)/applied ;
endif

metal-sources: $(METAL_SRC)/applied

# Design, bench, mutants and coverage of the patched sources
metal-function: $(METAL_SRC)/applied
	$(SIGNOFF) run $(METAL_CONFIG) --only design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff/metal-function

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(eval $(call content,$(METAL_DIR)/synth/inputs.sha256,$(METAL_RTL) tools/synth.tcl $(SDC_FUNC)))

$(METAL_DIR)/synth/mlb.v: $(METAL_DIR)/synth/inputs.sha256
	@start=$$(date +%s); \
	$(call synthesize,$(METAL_DIR)/synth,$(SDC_FUNC),$(METAL_RTL)) 2>&1 | tee $(METAL_DIR)/synth/synth.log; \
	echo "metal_synth $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/stage_times.txt

metal-synth: $(METAL_DIR)/synth/mlb.v

# ----------------------------------------------------------------------------
# Patch on the spare cells
# ----------------------------------------------------------------------------

METAL_PATCH_DIR  := $(METAL_DIR)/patch
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_FINAL_DIR  := $(METAL_DIR)/final
METAL_BASE       := $(COMPACT_DIR)/final
METAL_SETTINGS   := FINAL_DIR=$(METAL_FINAL_DIR) SIGNOFF_CONFIG=$(METAL_CONFIG) SIGNOFF_DIR=$(BUILD_DIR)/signoff/metal \
                    REPORT_DIR=$(METAL_DIR)/reports LAYOUT_REPORT_DIR=$(METAL_DIR)/reports HANDOFF_DIR=$(METAL_DIR)/handoff \
                    CHECK_DIR=$(METAL_DIR)/checks SCAN_SIM_DIR=$(METAL_DIR)/scan_sim RESET_SIM_DIR=$(METAL_DIR)/reset_sim \
                    RESET_RTL="$(METAL_RTL)"
SPARE_ECO         = $(PYTHON) scripts/spare_eco.py --old $(METAL_BASE)/mlb.v --def $(METAL_BASE)/mlb.def \
                    --new $(METAL_DIR)/synth/mlb.v $(addprefix --liberty ,$(CELL_LIBS)) --hold scan_en=0

.PHONY: metal metal-patch metal-patch-selftest metal-base-check metal-base-selftest metal-views

# The rebuilt release 1.2 must be the one recorded in runs R17 and R18
# (eco/1.3/base.sha256) before anything is patched.
metal-base-check:
	sha256sum -c eco/1.3/base.sha256 || { echo "the rebuilt release 1.2 is not the recorded one; no metal patch"; exit 1; }

# One byte changed in a copy of the 1.2 DEF must fail that check.
metal-base-selftest:
	@mkdir -p $(METAL_DIR)/base_selftest
	@sed -e '0,/^DESIGN mlb ;/s//DESIGN mlb  ;/' $(METAL_BASE)/mlb.def > $(METAL_DIR)/base_selftest/mlb.def
	@sed -e 's#$(METAL_BASE)/mlb.def#$(METAL_DIR)/base_selftest/mlb.def#' eco/1.3/base.sha256 > $(METAL_DIR)/base_selftest/base.sha256
	@if sha256sum -c $(METAL_DIR)/base_selftest/base.sha256; then echo "the base check passed a changed DEF"; exit 1; fi
	@echo "the base check failed on a changed copy of the 1.2 DEF, as it must"

$(eval $(call content,$(METAL_PATCH_DIR)/inputs.sha256,$(METAL_BASE)/mlb.v $(METAL_BASE)/mlb.def $(METAL_DIR)/synth/mlb.v \
    scripts/spare_eco.py scripts/eco_patch.py eco/1.3/base.sha256))

$(METAL_PATCH_DIR)/spare_patch.tcl: $(METAL_PATCH_DIR)/inputs.sha256
	$(MAKE) --no-print-directory metal-base-check
	$(SPARE_ECO) --tcl $@.new --json $(METAL_PATCH_DIR)/spare_patch.json 2>&1 | tee $(METAL_PATCH_DIR)/spare_patch.log
	mv $@.new $@

metal-patch: $(METAL_PATCH_DIR)/spare_patch.tcl

# A patch whose gates read the old function alone must fail the patch's
# own check.
metal-patch-selftest: $(METAL_PATCH_DIR)/spare_patch.tcl
	@mkdir -p $(METAL_PATCH_DIR)/damaged
	@if $(SPARE_ECO) --damage --tcl $(METAL_PATCH_DIR)/damaged/spare_patch.tcl --json $(METAL_PATCH_DIR)/damaged/spare_patch.json \
	        > $(METAL_PATCH_DIR)/damaged/spare_patch.log 2>&1; then \
	    echo "the patch check passed a damaged patch"; exit 1; \
	fi
	@grep -E '^check .*FAILED' $(METAL_PATCH_DIR)/damaged/spare_patch.log || { tail -5 $(METAL_PATCH_DIR)/damaged/spare_patch.log; exit 1; }
	@echo "the patch check failed on the damaged patch, as it must"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

METAL_FLOW_LIBS := flow/libraries.tcl flow/levels/mlb_compact.tcl

$(eval $(call content,$(METAL_LAYOUT_DIR)/16_inputs.sha256,$(METAL_BASE)/mlb.odb $(METAL_PATCH_DIR)/spare_patch.tcl \
    flow/16_metal.tcl $(ECO_HOOKS) $(METAL_FLOW_LIBS) $(SDC_FUNC)))

$(METAL_LAYOUT_DIR)/16_metal.odb: $(METAL_LAYOUT_DIR)/16_inputs.sha256
	$(call layout_stage,metal,flow/16_metal.tcl,$(METAL_LAYOUT_DIR)/16_metal.log,\
	    LEVEL=mlb_compact METAL_SOURCE=$(METAL_BASE)/mlb.odb METAL_PATCH=$(METAL_PATCH_DIR)/spare_patch.tcl \
	    ECO_HOOKS=$(ECO_HOOKS) METAL_LAYOUT_DIR=$(METAL_LAYOUT_DIR))

$(eval $(call content,$(METAL_FINAL_DIR)/17_inputs.sha256,$(METAL_LAYOUT_DIR)/16_metal.odb flow/17_metal_final.tcl \
    $(METAL_FLOW_LIBS) $(SDC_FUNC)))

$(METAL_FINAL_DIR)/mlb.odb $(METAL_FINAL_DIR)/mlb.def $(METAL_FINAL_DIR)/mlb.v $(METAL_FINAL_DIR)/mlb.spef &: $(METAL_FINAL_DIR)/17_inputs.sha256
	$(call layout_stage,metal_final,flow/17_metal_final.tcl,$(METAL_FINAL_DIR)/17_metal_final.log,\
	    LEVEL=mlb_compact METAL_LAYOUT_DIR=$(METAL_LAYOUT_DIR) METAL_FINAL_DIR=$(METAL_FINAL_DIR))

# The GDS, picture and stage timing come from the Makefile's own rules on
# the derivative's settings and the ECO's folder.
metal-views: $(METAL_FINAL_DIR)/mlb.def
	$(COMPACT_MAKE) FINAL_DIR=$(METAL_FINAL_DIR) gds routed-image \
	    $(METAL_FINAL_DIR)/timing/func.summary.rpt $(METAL_FINAL_DIR)/timing/shift.summary.rpt

metal: compact $(METAL_SRC)/applied
	$(MAKE) --no-print-directory metal-views

# ----------------------------------------------------------------------------
# Sign-off and hand-off of release 1.3
# ----------------------------------------------------------------------------

METAL_MAKE = $(COMPACT_MAKE) $(METAL_SETTINGS)

.PHONY: signoff-metal signoff-metal-release handoff-1.3 metal-spares

# The spare cells of the 1.3 layout: the used ones connected, the rest tied,
# a free spare within 20 um of every point
metal-spares: metal
	$(COMPACT_MAKE) spare-report-selftest SPARE_DEF=$(METAL_FINAL_DIR)/mlb.def \
	    SPARE_USED=$(METAL_PATCH_DIR)/spare_patch.json SPARE_DIR=$(METAL_DIR)/checks/spares

# Every check of the sign-off command and every own script on the 1.3
# layout, with the spare cells and the self-tests of the patch and of the
# check of the rebuilt release 1.2
signoff-metal: metal
	@failed=0; \
	$(METAL_MAKE) signoff-layout || failed=1; \
	$(MAKE) --no-print-directory metal-spares || failed=1; \
	$(MAKE) --no-print-directory metal-patch-selftest || failed=1; \
	$(MAKE) --no-print-directory metal-base-selftest || failed=1; \
	exit $$failed

signoff-metal-release: metal
	$(METAL_MAKE) signoff-release SIGNOFF_RELEASE_DIR=$(BUILD_DIR)/signoff/metal-release

handoff-1.3: metal
	$(METAL_MAKE) -j2 handoff-views

# ----------------------------------------------------------------------------
# Picture of the patch region
# ----------------------------------------------------------------------------

# Used spares (first highlight group), the cells that they feed (second)
# and the patch nets (third), with the other signal wires hidden
$(METAL_FINAL_DIR)/patch.png: $(METAL_FINAL_DIR)/mlb.def $(METAL_PATCH_DIR)/spare_patch.tcl flow/patch_image.tcl
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    [print("spare", s["name"]) for s in r["spares_used"]]; \
	    [print("cell", c["cell"]) for c in r["reconnect"]]; \
	    [print("net", n["net"]) for n in r["reroute_nets"] if not n["net"].startswith("spare_")]' \
	    $(METAL_PATCH_DIR)/spare_patch.json > $(METAL_FINAL_DIR)/patch_objects.txt
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PATCH=$(METAL_FINAL_DIR)/patch_objects.txt IMAGE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/patch_image.tcl > $(METAL_FINAL_DIR)/patch_image.log 2>&1 \
	    || { tail -20 $(METAL_FINAL_DIR)/patch_image.log; exit 1; }

metal-patch-image: $(METAL_FINAL_DIR)/patch.png

# ----------------------------------------------------------------------------
# Patch nets: routed length, layers and slack at SS and FF
# ----------------------------------------------------------------------------

$(METAL_DIR)/reports/patch_nets.rpt: $(METAL_FINAL_DIR)/mlb.odb $(METAL_FINAL_DIR)/mlb.spef $(METAL_PATCH_DIR)/spare_patch.tcl \
        flow/patch_slack.tcl scripts/patch_nets.py
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; [print(n["net"]) for n in json.load(open(sys.argv[1]))["reroute_nets"] \
	    if not n["net"].startswith("spare_")]' $(METAL_PATCH_DIR)/spare_patch.json > $(@D)/patch_nets.txt
	LEVEL=mlb_compact PATCH_DB=$(METAL_FINAL_DIR)/mlb.odb PATCH_SPEF=$(METAL_FINAL_DIR)/mlb.spef \
	    PATCH_NETS=$(@D)/patch_nets.txt PATCH_SLACK=$(@D)/patch_slack.txt \
	    $(call run_layout,flow/patch_slack.tcl) > $(@D)/patch_slack.log 2>&1 || { tail -20 $(@D)/patch_slack.log; exit 1; }
	$(PYTHON) scripts/patch_nets.py --def $(METAL_FINAL_DIR)/mlb.def --patch $(METAL_PATCH_DIR)/spare_patch.json \
	    --slack $(@D)/patch_slack.txt --base-def $(METAL_BASE)/mlb.def > $@.new
	mv $@.new $@
	cat $@

metal-patch-nets: $(METAL_DIR)/reports/patch_nets.rpt
