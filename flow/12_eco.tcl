# ============================================================================
# 12_eco.tcl    Reroute of the nets that detailed routing left faulty
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set ::clock_tree_built 1
load_stage $build_dir/route/12_droute.odb $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report_dir $build_dir/route
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Faulty nets
# ----------------------------------------------------------------------------

proc faulty_nets {report} {
    set names {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach source [lrange $line 1 end] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    close $in
    return $names
}

detailed_route -check_only -output_drc $report_dir/eco_before.rpt
set nets [faulty_nets $report_dir/eco_before.rpt]
puts "nets with violations: [llength $nets] ([join $nets {, }])"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Each faulty net loses its wires and is routed again around the others,
# which the router may move to make room.
if {[llength $nets]} {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name of the report is not in the design" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route \
        -output_drc           $report_dir/eco_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -first_nets           $nets \
        -verbose              1
}

detailed_route -check_only -output_drc $report_dir/eco_after.rpt
puts "nets with violations after the reroute: [llength [faulty_nets $report_dir/eco_after.rpt]]"
connect_supplies

save_stage $build_dir/route/12_eco.odb
