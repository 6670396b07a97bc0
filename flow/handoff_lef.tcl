# ============================================================================
# handoff_lef.tcl    Abstract LEF of the final layout
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

set_thread_count 4
read_db $::env(FINAL_DIR)/mlb.odb

# Every layer that the block uses is blocked over the whole outline, so that
# no wire of the top runs over the block's nets, whose extraction saw no
# neighbours above them. The pins stay inside that cover at the edges.
write_abstract_lef -bloat_occupied_layers $handoff_dir/mlb.lef
