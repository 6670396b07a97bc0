# ============================================================================
# 16_metal.tcl    Metal-only ECO on the spare cells of release 1.2
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set ::clock_tree_built 1
load_stage $::env(METAL_SOURCE) $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

set metal_dir $::env(METAL_LAYOUT_DIR)
set block     [ord::get_db_block]
file mkdir $metal_dir

source $::env(METAL_PATCH)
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
    error "instance $name of the patch is not in the release 1.2 database"
}

proc find_net {name} {
    foreach candidate [list $name [database_name $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "net $name of the patch is not in the release 1.2 database"
}

# ----------------------------------------------------------------------------
# Released base layers
# ----------------------------------------------------------------------------

proc base_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

set released [base_state]
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}
puts "release 1.2 instances, fill and taps included: [dict size $released]"

# Every instance is fixed for the edit session, so that no cell and no
# filler moves; the statuses are put back afterwards.
foreach inst [$block getInsts] {
    $inst setPlacementStatus FIRM
}

eco_edits_begin

# ----------------------------------------------------------------------------
# Connections of the spare cells
# ----------------------------------------------------------------------------

set touched_nets {}
proc touch {net} {
    if {$net ni $::touched_nets} { lappend ::touched_nets $net }
}

foreach name $metal_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "new net $name is already in the database" }
    odb::dbNet_create $block $name
}

# Spare cells and their tie nets are do-not-touch in release 1.2. The mark
# is lifted for the edit and put back on every instance and net after it.
set held {}
foreach entry $metal_connect {
    lassign $entry inst_name pin net_name
    set inst  [find_instance $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    set old [$iterm getNet]
    foreach object [list $inst $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
puts "spare pins connected: [llength $metal_connect], nets touched: [llength $touched_nets]"

# Each touched net loses its wires, so that the router draws it anew to its
# new set of pins.
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

connect_supplies
eco_edits_end $platform/rcx_patterns.rules

dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Base layers against release 1.2
# ----------------------------------------------------------------------------

set now [base_state]
set changed {}
dict for {name place} $released {
    if {![dict exists $now $name]} {
        lappend changed "-$name"
    } elseif {[dict get $now $name] ne $place} {
        lappend changed "~$name"
    }
}
dict for {name place} $now {
    if {![dict exists $released $name]} { lappend changed "+$name" }
}
puts "instances added, removed, moved or resized against release 1.2: [llength $changed]"
if {[llength $changed]} { error "the ECO changed the base layers: [lrange $changed 0 19]" }

# ----------------------------------------------------------------------------
# Timing through the spare cells
# ----------------------------------------------------------------------------

# No repair may follow, so a negative slack through a spare cell stops the
# stage: the patch must then choose other spares or inputs.
set timing_report $metal_dir/16_metal_timing.rpt
file delete $timing_report
set missed {}
foreach entry $metal_connect {
    lassign $entry inst_name pin net_name
    if {$pin ni {Y}} continue
    set through [get_pins [database_name $inst_name]/Y]
    foreach {side corner} {max slow min fast min slow max fast} {
        tee -append -quiet -file $timing_report [list report_checks -path_delay $side -corner $corner \
            -through $through -fields {slew cap fanout} -digits 1]
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through $through] 0]
        set slack [get_property $path slack]
        puts [format "slack through %s/Y, %s %s: %.1f ps" $inst_name $side $corner $slack]
        if {$slack < 0} { lappend missed "$inst_name $side $corner" }
    }
}
if {[llength $missed]} { error "paths through spare cells miss: $missed" }

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_placement -verbose
detailed_route -check_only -output_drc $metal_dir/16_metal_drc.rpt
if {[file size $metal_dir/16_metal_drc.rpt]} { error "router violations after the ECO, see $metal_dir/16_metal_drc.rpt" }

set out [open $metal_dir/touched_nets.txt w]
foreach net $touched_nets { puts $out [$net getName] }
close $out

save_stage $metal_dir/16_metal.odb
