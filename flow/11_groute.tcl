# ============================================================================
# 11_groute.tcl    Global route, congestion and timing on its wires
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set ::clock_tree_built 1
load_stage $build_dir/cts/10_cts.odb $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report_dir $build_dir/groute
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Signals route on M2 to M7 and reach the M1 pins by vias. M8 and above are
# left to the level above, and the grid's M7 straps stay as the supply pins.
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
file delete $report_dir/before_repair.rpt
foreach command {{report_wns} {report_tns} {report_tns -min} {report_worst_slack -max} {report_worst_slack -min}} {
    tee -append -file $report_dir/before_repair.rpt $command
}

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# The routed clock wires move the register file clock pins off their plan,
# so the buffers beside them are resized first. Repair then resizes and
# buffers, and the routes of the nets that these touch are updated
# incrementally while the rest stay as they are.
global_route -start_incremental
trim_schedule global_routing 8.0 [expr {[clock_transition_limit] - 8.0}]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
connect_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

clock_report $report_dir/clock.rpt
file delete $report_dir/func.summary.rpt
foreach command {
    {report_wns}
    {report_tns}
    {report_tns -min}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -append -quiet -file $report_dir/func.summary.rpt $command
}
puts [read [open $report_dir/func.summary.rpt]]

save_stage $build_dir/groute/11_groute.odb
write_guides $build_dir/groute/mlb.guide
write_def $build_dir/groute/mlb.def
