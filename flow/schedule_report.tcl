# ============================================================================
# schedule_report.tcl    Clock insertion and macro schedule, one corner
# ============================================================================

set corners [list $::env(SCHEDULE_CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count 4

read_db $::env(SCHEDULE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SCHEDULE_SPEF)

# A session of one corner has one scene, named by the timer.
set scenes [lmap scene [sta::scenes] { $scene name }]
if {[llength $scenes] != 1} { error "expected one scene, found: $scenes" }
set scene [lindex $scenes 0]

# ----------------------------------------------------------------------------
# Register file clock pins and their groups
# ----------------------------------------------------------------------------

foreach {group offset patterns} $skew_schedule {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} { error "group $group matches no pin: $patterns" }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[info exists planned($name)]} { error "$name is in group $group and in $group_of($name)" }
        set planned($name)  $offset
        set group_of($name) $group
    }
}
foreach pattern $skew_unscheduled {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "unscheduled pin $pattern matches nothing" }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[info exists planned($name)]} { error "$name is unscheduled and in group $group_of($name)" }
        set planned($name)  0.0
        set group_of($name) none
    }
}

# Every clock pin of every register file must be listed exactly once.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach terminal {rclk wclk} {
        set name [get_full_name [get_pins "[$inst getName]/$terminal"]]
        if {![info exists planned($name)]} { error "$name is in no group and not listed as unscheduled" }
        lappend macro_pins $name
    }
}
if {[llength $macro_pins] != [array size planned]} {
    error "the schedule names [array size planned] pins, the register files have [llength $macro_pins]"
}

# ----------------------------------------------------------------------------
# Session data
# ----------------------------------------------------------------------------

set out [open $::env(SCHEDULE_OUT).part w]
puts $out "corner $::env(SCHEDULE_CORNER)"
foreach clock {core_clk cfg_clk tod_clk} {
    lassign [flop_latency $clock $scene] count mean low high late
    puts $out [format "clock %s flops %d mean %.3f min %.3f max %.3f latest %.3f" \
        $clock $count $mean $low $high $late]
}
foreach name [lsort -dictionary $macro_pins] {
    lassign [pin_latency [get_pins $name] core_clk $scene] early late
    puts $out [format "pin %s group %s planned %.1f early %.3f late %.3f" \
        $name $group_of($name) $planned($name) $early $late]
}
puts $out "end"
close $out
file rename -force $::env(SCHEDULE_OUT).part $::env(SCHEDULE_OUT)
