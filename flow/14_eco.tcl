# ============================================================================
# 14_eco.tcl    Functional ECO on the released routed database
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set ::clock_tree_built 1
load_stage $::env(ECO_SOURCE) $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
set db      [ord::get_db]
file mkdir $eco_dir

source $::env(ECO_PATCH)
source $::env(ECO_HOOKS)

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The netlist writes brackets of escaped names plainly, the database with a
# backslash before each.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    foreach candidate [list $name [database_name $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "instance $name of the patch is not in the released database"
}

proc find_net {name} {
    foreach candidate [list $name [database_name $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "net $name of the patch is not in the released database"
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
}

# ----------------------------------------------------------------------------
# Released state
# ----------------------------------------------------------------------------

proc physical_only {inst} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

set released_places {}
set released_fill {}
foreach inst [$block getInsts] {
    set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[physical_only $inst]} {
        dict set released_fill [$inst getName] $place
    } else {
        dict set released_places [$inst getName] $place
    }
}
puts "released cells, fill and taps aside: [dict size $released_places], fill and taps: [dict size $released_fill]"

# The router's edit session opens before the netlist changes.
eco_edits_begin

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

set touched_nets {}
proc touch {net} {
    if {$net ni $::touched_nets} { lappend ::touched_nets $net }
}

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "new net $name is already in the database" }
    odb::dbNet_create $block $name
}

# New cells start on the first cell that their output reaches, and the
# router's placement moves them to free sites beside it.
set new_cells {}
foreach cell $eco_add_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "cell $master_name of $name is not in the libraries" }
    if {[$block findInst $name] ne "NULL"} { error "new cell $name is already in the database" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [pin_of $inst $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

foreach entry $eco_loads {
    set inst  [$block findInst [lindex $entry 0]]
    set loads [lrange $entry 1 end]
    set load  [find_instance [lindex $loads 0]]
    lassign [$load getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach entry $eco_reconnect {
    lassign $entry inst_name pin net_name
    set iterm [pin_of [find_instance $inst_name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { touch $old }
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

set removed_nets {}
foreach name $eco_remove_cells {
    set inst [find_instance $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
    }
    odb::dbInst_destroy $inst
}

# Nets left with no pins go with their wires.
set kept_nets {}
foreach net $touched_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
    } else {
        lappend kept_nets $net
    }
}
set touched_nets $kept_nets
puts "cells added [llength $new_cells], removed [llength $eco_remove_cells], nets touched [llength $touched_nets], nets removed [llength $removed_nets]"

# ----------------------------------------------------------------------------
# Placement and routes of the touched nets
# ----------------------------------------------------------------------------

# Each touched net loses its wires, so that the router draws it anew to its
# new set of pins.
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

connect_supplies
eco_edits_end $platform/rcx_patterns.rules

# The edit session takes every filler out, so the rows are filled again as
# in the released flow. Only the fill beside the new cells may
# differ from the release.
set fillers {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL}
filler_placement $fillers
connect_supplies

set fill_changed {}
set fill_now {}
foreach inst [$block getInsts] {
    if {![physical_only $inst]} continue
    set name [$inst getName]
    dict set fill_now $name 1
    set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $released_fill $name] || [dict get $released_fill $name] ne $place} { lappend fill_changed "+$name" }
}
dict for {name place} $released_fill {
    if {![dict exists $fill_now $name]} { lappend fill_changed "-$name" }
}
puts "fill and taps added, moved or removed against the release: [llength $fill_changed] ([join $fill_changed {, }])"

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released_places $name]} continue
    if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $released_places $name]} {
        lappend moved $name
    }
}
puts "released cells moved or resized: [llength $moved]"
if {[llength $moved]} { error "the ECO moved or resized released cells: [lrange $moved 0 19]" }

foreach inst $new_cells {
    puts [format "new cell %-24s %-24s at %s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Timing through the new cells
# ----------------------------------------------------------------------------

set eco_pins {}
foreach inst $new_cells { lappend eco_pins [get_pins [$inst getName]/Y] }
set timing_report $eco_dir/14_eco_timing.rpt
file delete $timing_report
foreach {side corner} {max slow min fast max fast min slow} {
    tee -append -quiet -file $timing_report [list report_checks -path_delay $side -corner $corner \
        -through [lindex $eco_pins 0] -fields {slew cap fanout} -digits 1]
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through [lindex $eco_pins 0]] 0]
    puts [format "slack through the ECO cells, %s %s: %.1f ps" $side $corner [get_property $path slack]]
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_placement -verbose
connect_supplies
detailed_route -check_only -output_drc $eco_dir/14_eco_drc.rpt
if {[file size $eco_dir/14_eco_drc.rpt]} { error "router violations after the ECO, see $eco_dir/14_eco_drc.rpt" }

set out [open $eco_dir/touched_nets.txt w]
foreach net $touched_nets { puts $out [$net getName] }
close $out

save_stage $eco_dir/14_eco.odb
