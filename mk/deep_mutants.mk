# ============================================================================
# deep_mutants.mk    Hand-placed mutants in the half selects of release 1.6
# ============================================================================

# Included after deep_bench.mk. The sign-off draw may miss the few lines
# that choose between the low and high register files, so each of these
# mutants is placed by hand in a copy of the buffer manager. The bench is
# built without assertions, so that its own checks must catch each mutant
# in some run of the design description.

.PHONY: deep-select-mutants

DEEP_MUTANTS := $(DEEP_DIR)/select_mutants

# name | sed expression on mlb_bufmgr.sv | line the mutant must leave
define DEEP_MUTANT_TABLE
link_select_inverted  | s/= link_select ? link_high_data : link_low_data;/= link_select ? link_low_data : link_high_data;/                         | assign link_read_data = link_select ? link_low_data : link_high_data;
link_select_stuck     | s/link_select <= read_cell\[7\];/link_select <= 1'b0;/                                                                   | link_select <= 1'b0;
link_select_address   | /link_select <= 1'b0;/,/^    end$$/s/end else if (read_issue) begin/end else begin/                                      | link_select <= read_cell[7];
data_select_inverted  | s/data_select\[s\] <= data_read_high\[s\];/data_select[s] <= data_read_low[s];/                                        | data_select[s] <= data_read_low[s];
data_select_stuck     | s/data_select\[s\] <= data_read_high\[s\];/data_select[s] <= 1'b0;/                                                     | data_select[s] <= 1'b0;
data_read_high_bit    | s/data_read_high <= {8{read_issue \& read_cell\[7\]}};/data_read_high <= {8{read_issue \& ~read_cell[7]}};/            | data_read_high <= {8{read_issue & ~read_cell[7]}};
write_high_bit        | s/assign write_high = admit_valid \& write_cell\[7\];/assign write_high = admit_valid \& ~write_cell[7];/                | assign write_high = admit_valid & ~write_cell[7];
write_low_always      | s/assign write_low  = admit_valid \& ~write_cell\[7\];/assign write_low  = admit_valid;/                                  | assign write_low  = admit_valid;
endef
export DEEP_MUTANT_TABLE

DEEP_MUTANT_NAMES := link_select_inverted link_select_stuck link_select_address data_select_inverted data_select_stuck \
                     data_read_high_bit write_high_bit write_low_always

.PHONY: $(addprefix deep-select-mutant-,$(DEEP_MUTANT_NAMES))

# Each mutant is applied to a copy, checked to have changed exactly the
# line it names, and run through every bench run, one of which must fail.
$(addprefix deep-select-mutant-,$(DEEP_MUTANT_NAMES)): deep-select-mutant-%: $(DEEP_SRC)/applied
	rm -rf $(DEEP_MUTANTS)/$* && mkdir -p $(DEEP_MUTANTS)/$*
	cp -r $(DEEP_SRC)/rtl $(DEEP_MUTANTS)/$*/rtl
	@row=$$(echo "$$DEEP_MUTANT_TABLE" | grep '^$* ') || { echo "no mutant $*"; exit 1; }; \
	expression=$$(echo "$$row" | cut -d'|' -f2 | sed 's/^ *//;s/ *$$//'); \
	line=$$(echo "$$row" | cut -d'|' -f3 | sed 's/^ *//;s/ *$$//'); \
	sed -i "$$expression" $(DEEP_MUTANTS)/$*/rtl/mlb_bufmgr.sv; \
	[ "$$(diff $(DEEP_SRC)/rtl/mlb_bufmgr.sv $(DEEP_MUTANTS)/$*/rtl/mlb_bufmgr.sv | grep -c '^>')" = 1 ] && \
	    grep -qF "$$line" $(DEEP_MUTANTS)/$*/rtl/mlb_bufmgr.sv || { echo "mutant $* was not applied as one line"; exit 1; }
	$(call deep_bench_build,$(DEEP_MUTANTS)/$*,$(DEEP_MUTANTS)/$*/rtl,--no-assert)
	@runs=$$($(DEEP_BENCH_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no bench runs in $(DEEP_SRC)/design.json"; exit 1; }; \
	caught=""; index=0; while read -r plusargs; do \
	    index=$$((index + 1)); \
	    timeout 120 $(DEEP_MUTANTS)/$*/verilator/mlb_tb $$plusargs +period_ns=$(FAST_PERIOD) > $(DEEP_MUTANTS)/$*/run$$index.log 2>&1; \
	    last=$$(grep -v '^- ' $(DEEP_MUTANTS)/$*/run$$index.log | tail -1); \
	    [ "$$last" = "BENCH PASS" ] || caught="$$caught $${plusargs%% *}"; \
	done <<< "$$runs"; \
	if [ -z "$$caught" ]; then echo "SURVIVED $*: every run passed"; exit 1; fi; \
	echo "CAUGHT $* by$$caught"

# Every mutant, side by side under make -j
deep-select-mutants: $(addprefix deep-select-mutant-,$(DEEP_MUTANT_NAMES))
	@echo "the bench caught each of the $(words $(DEEP_MUTANT_NAMES)) mutants in the half selects"
