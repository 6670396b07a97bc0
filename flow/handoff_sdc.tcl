# ============================================================================
# handoff_sdc.tcl    Constraints of one mode, resolved for hand-off
# ============================================================================

# The project's constraints call a helper script for the mean clock arrival
# of the port budgets. The timer writes them out resolved, so that the copy
# handed off reads without that script.
set corners slow
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

read_db $::env(FINAL_DIR)/mlb.odb
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/mlb.spef

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
