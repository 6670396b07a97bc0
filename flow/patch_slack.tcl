# ============================================================================
# patch_slack.tcl    Worst slack through each patch net at SS and FF
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(PATCH_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(PATCH_SPEF) }

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set out [open $::env(PATCH_SLACK) w]
set list [open $::env(PATCH_NETS) r]
while {[gets $list name] >= 0} {
    set net [get_nets [database_name $name]]

    # A net that the patch left with no load stays as it was, unread
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        foreach {corner side} {slow max fast min} { puts $out "$name $corner $side unloaded" }
        continue
    }
    foreach {corner side} {slow max fast min slow min fast max} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through $net] 0]
        if {$path eq ""} { error "no timed path through $name at $corner $side" }
        puts $out [format "%s %s %s %.1f" $name $corner $side [get_property $path slack]]
    }
}
close $list
close $out
