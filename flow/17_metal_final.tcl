# ============================================================================
# 17_metal_final.tcl    Database, DEF, netlist and parasitics of release 1.3
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set ::clock_tree_built 1
load_stage $::env(METAL_LAYOUT_DIR)/16_metal.odb $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set final_dir $::env(METAL_FINAL_DIR)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
detailed_route -check_only -output_drc $final_dir/route_drc.rpt
if {[file size $final_dir/route_drc.rpt]} { error "router violations in release 1.3, see $final_dir/route_drc.rpt" }

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $final_dir/mlb.odb
write_def $final_dir/mlb.def
write_verilog $final_dir/mlb.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/mlb.spef
