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
set left [faulty_nets $report_dir/eco_after.rpt]
puts "nets with violations after the reroute: [llength $left]"

# ----------------------------------------------------------------------------
# Reroute with the neighbours
# ----------------------------------------------------------------------------

# A net that ends at a pin beside a supply strap can find no other way in
# while the nets of the neighbouring pins keep theirs, as at a write data
# pin of data slice 4 in run R34. Where a fault is left, the nets of every
# pin within the margin of it lose their wires too and all are routed
# again, with the margin growing each round. Where the first reroute left
# nothing, this adds nothing.
proc fault_boxes {report} {
    set boxes {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $in
    return $boxes
}

proc pin_nets_near {boxes margin} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set names {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set lx [expr {round(($x1 - $margin) * $dbu)}]
        set ly [expr {round(($y1 - $margin) * $dbu)}]
        set ux [expr {round(($x2 + $margin) * $dbu)}]
        set uy [expr {round(($y2 + $margin) * $dbu)}]
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox xMin] > $ux || [$bbox xMax] < $lx || [$bbox yMin] > $uy || [$bbox yMax] < $ly} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {[$pin xMin] > $ux || [$pin xMax] < $lx || [$pin yMin] > $uy || [$pin yMax] < $ly} continue
                if {[$net getName] ni $names} { lappend names [$net getName] }
            }
        }
    }
    return $names
}

foreach margin {1.0 2.0 4.0} {
    if {![llength $left]} break
    set nets [lsort -unique [concat $left [pin_nets_near [fault_boxes $report_dir/eco_after.rpt] $margin]]]
    puts "reroute of [llength $nets] nets within $margin um of the faults left"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route \
        -output_drc           $report_dir/eco_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -first_nets           $nets \
        -verbose              1
    detailed_route -check_only -output_drc $report_dir/eco_after.rpt
    set left [faulty_nets $report_dir/eco_after.rpt]
    puts "nets with violations after the reroute within $margin um: [llength $left]"
}
connect_supplies

save_stage $build_dir/route/12_eco.odb
