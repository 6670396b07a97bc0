# ============================================================================
# 9_timing.tcl    Placed timing at the slow corner, one mode
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

set mode   $::env(TIMING_MODE)
set sdc    $::env(SDC_[string toupper $mode])
set report_dir $build_dir/timing
file mkdir $report_dir

load_stage $build_dir/place/8_detail.odb $sdc
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Path summary
# ----------------------------------------------------------------------------

# One line for each of the worst setup paths: slack, start, end, logic levels
# and how the delay splits between cells, wires and the register file arcs.
proc path_summary {count file} {
    set out [open $file w]
    puts $out [format "%9s %6s %8s %8s %8s  %-50s %s" slack levels cells wires macro start end]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set previous ""
        set levels 0
        set cells  0.0
        set wires  0.0
        set macro  0.0
        foreach point [get_property $path_end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                set delay [expr {$arrival - $previous}]
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                    set cell [get_cells -of_objects $pin]
                    if {[get_property $cell is_macro]} {
                        set macro [expr {$macro + $delay}]
                    } else {
                        set cells [expr {$cells + $delay}]
                        incr levels
                    }
                } else {
                    set wires [expr {$wires + $delay}]
                }
            }
            set previous $arrival
        }
        puts $out [format "%9.1f %6d %8.1f %8.1f %8.1f  %-50s %s" [get_property $path_end slack] $levels $cells $wires $macro \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file delete $report_dir/$mode.summary.rpt
foreach command {
    {report_wns}
    {report_tns}
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_clock_properties}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -append -quiet -file $report_dir/$mode.summary.rpt $command
}
path_summary 40 $report_dir/$mode.paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/$mode.hold.rpt

puts [read [open $report_dir/$mode.summary.rpt]]
puts [read [open $report_dir/$mode.paths.rpt]]
