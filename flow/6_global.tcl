# ============================================================================
# 6_global.tcl    First global placement
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
load_stage $build_dir/scan/5_scan_swap.odb $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M2-M7
set place_density 0.62

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

report_design_area
save_stage $build_dir/place/6_global.odb
