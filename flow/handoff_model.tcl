# ============================================================================
# handoff_model.tcl    Liberty timing model, one mode and corner
# ============================================================================

# One corner per session: with slow and fast loaded together, the fast model
# takes the slow minimum periods.
set corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

set mode        $::env(HANDOFF_MODE)
set name        mlb_${mode}_[dict get {slow ss fast ff} $corners]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Routed design and extraction
# ----------------------------------------------------------------------------

# HANDOFF_SDC is the mode's constraints without set_driving_cell, so that the
# model's arcs start at the pins and the top times its own drivers.
read_db $::env(FINAL_DIR)/mlb.odb
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/mlb.spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The checks of the model carry the derates of the constraints, and its
# clock-to-output arcs do not, so the top's own -cell_delay derate must apply
# to them.
write_timing_model -library_name $name $handoff_dir/$name.lib
