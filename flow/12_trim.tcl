# ============================================================================
# 12_trim.tcl    Macro clock schedule trimmed on extracted wires
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set ::clock_tree_built 1
load_stage $build_dir/route/12_eco.odb $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report_dir $build_dir/route
set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M2-M7
set fillers {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL}
set allowance 5.0

# ----------------------------------------------------------------------------
# Schedule on extracted wires
# ----------------------------------------------------------------------------

# The register file clock pins moved by up to 11 ps between the global-route
# estimate and extraction (R7), so the tap buffer of each pin that misses
# its plan by more than the allowance, or whose slews pass the guard, is
# resized once more here. A resize leaves the wires as they are, so each
# size is timed on the extraction.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set guard   [expr {[clock_transition_limit] - 4.0}]
set resized [trim_schedule none $allowance $guard]

# ----------------------------------------------------------------------------
# Placement and wires of the resized buffers
# ----------------------------------------------------------------------------

# A resized buffer may overlap its neighbours, so the fillers come out and
# the rows are legalized again. Every net of a cell that moved, or changed
# size, loses its wires and is routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement

set touched $resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} { lappend touched $inst }
}
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
        lappend nets $net
    }
}
puts "resized buffers [llength $resized], cells moved or resized [llength $touched], nets to route [llength $nets]"
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

filler_placement $fillers
connect_supplies
check_placement -verbose

if {[llength $nets]} {
    detailed_route \
        -output_drc           $report_dir/trim_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -verbose              1
}
detailed_route -check_only -output_drc $report_dir/trim_check.rpt
if {[file size $report_dir/trim_check.rpt]} { error "violations left after the trim, see $report_dir/trim_check.rpt" }

save_stage $build_dir/route/12_trim.odb
