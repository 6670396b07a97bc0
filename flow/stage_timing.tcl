# ============================================================================
# stage_timing.tcl    Timing of a stage at SS and FF, one mode
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set mode       $::env(TIMING_MODE)
set sdc        $::env(SDC_[string toupper $mode])
set report_dir $::env(TIMING_DIR)
file mkdir $report_dir

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

switch $::env(TIMING_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { foreach corner $corners { read_spef -corner $corner $::env(TIMING_PARASITICS) } }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary $report_dir/$mode.summary.rpt
file delete $summary
foreach command {
    {report_wns}
    {report_tns}
    {report_tns -min}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -append -quiet -file $summary $command
}
set out [open $summary a]
foreach corner $corners {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
        puts $out [format "worst slack %s %s %.2f" $side $corner [get_property $path slack]]
    }
}
foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $out [format "failing endpoints %s %d" $side [llength $failing]]
}
close $out

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $report_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $report_dir/$mode.hold.rpt
if {$mode eq "func"} { clock_report $report_dir/clock.rpt }

puts [read [open $summary]]
