# ============================================================================
# 12_droute.tcl    Detailed route, antennas and fill
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set ::clock_tree_built 1
load_stage $build_dir/groute/11_groute.odb $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report_dir $build_dir/route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M2-M7
set fillers {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

read_guides $build_dir/groute/mlb.guide

detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing; it runs so that a later LEF with rules is not passed over.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antenna_violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $fillers
connect_supplies
check_placement -verbose

save_stage $build_dir/route/12_droute.odb
