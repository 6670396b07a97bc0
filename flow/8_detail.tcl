# ============================================================================
# 8_detail.tcl    Port buffers, electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
load_stage $build_dir/scan/7_stitch.odb $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M2-M7
set port_buffer BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Every switching port gets a buffer of its own. scan_en is held by case
# analysis in both modes, so buffer_ports passes it over; the enable tree
# has its own root buffer instead.
buffer_ports -buffer_cell $port_buffer
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_design_area
save_stage $build_dir/place/8_detail.odb
write_def $build_dir/place/mlb.def
write_verilog $build_dir/place/mlb.v
