# ============================================================================
# path_report.tcl    One-cycle loops and worst endpoints, one corner
# ============================================================================

set corner $::env(PATH_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]

set mode   $::env(TIMING_MODE)
set sdc    $::env(SDC_[string toupper $mode])
set report $::env(PATH_REPORT)

# A placed database has ideal clocks and estimated wires, for the trial's
# loop table.
set placed [expr {$::env(PATH_SPEF) eq "placement"}]

read_db $::env(PATH_DB)
set ::clock_tree_built [expr {!$placed}]
read_constraints $sdc
source $platform/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $::env(PATH_SPEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

proc point_pins {path} {
    lmap point [get_property $path points] { get_property $point pin }
}

# Routed length of a net in um
# Routed length, or the half perimeter of the pins on a placed database
proc net_length {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { return 0.0 }
    if {[$net getWire] ne "NULL"} {
        return [expr {[[$net getWire] getLength] / double($::dbu)}]
    }
    if {!$::placed} { return 0.0 }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}

# {levels cells wire_um} of a path: levels are the cell arcs after the
# launching register, cells the instances on the path, wire the routed
# length of every net that the path crosses
proc path_figures {path} {
    set instances {}
    set nets {}
    set levels 0
    set first 1
    foreach pin [point_pins $path] {
        if {[get_property $pin is_port]} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
            continue
        }
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {$instance ni $instances} { lappend instances $instance }
        if {[get_property $pin direction] eq "output"} {
            if {!$first} { incr levels }
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
        set first 0
    }
    set wire 0.0
    foreach net [lsort -unique $nets] { set wire [expr {$wire + [net_length $net]}] }
    list $levels [llength $instances] $wire
}

proc pin_xy {name} {
    set pin [get_pins $name]
    set iterm [$::block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Mean distance in um from the pins of a macro bus to the centre of a group
# of registers
proc macro_distance {pins registers} {
    set sum_x 0.0
    set sum_y 0.0
    set cells [get_cells $registers]
    foreach cell $cells {
        set box [[$::block findInst [get_full_name $cell]] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter] / double($::dbu)}]
        set sum_y [expr {$sum_y + [$box yCenter] / double($::dbu)}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set total 0.0
    set count 0
    foreach pin [get_pins $pins] {
        lassign [pin_xy [get_full_name $pin]] x y
        set total [expr {$total + abs($x - $centre_x) + abs($y - $centre_y)}]
        incr count
    }
    expr {$total / $count}
}

# Class of a path, by its endpoint first: a path that ends in a loop's
# registers counts with the loop wherever it starts
proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    foreach {loop patterns} $::loop_registers {
        foreach pattern [lindex $patterns 1] {
            if {[string match $pattern $end_name]} { return "loop ($loop)" }
        }
    }
    if {[get_property $start is_port] || [get_property $end is_port]} { return port }
    if {[string match */SI $end_name]} { return scan }
    if {[string match *u_macro/* $start_name]} { return "macro read" }
    if {[string match *u_macro/raddr_in* $end_name] || [string match *u_macro/ren_in $end_name]} { return "macro read address" }
    if {[string match *u_macro/* $end_name]} { return "macro write" }
    set start_clock [get_property [get_property $path startpoint_clock] name]
    set end_clock   [get_property [get_property $path endpoint_clock] name]
    if {$start_clock ne $end_clock} { return "crossing ($start_clock to $end_clock)" }
    return register
}

# ----------------------------------------------------------------------------
# One-cycle loops
# ----------------------------------------------------------------------------

# Launch and capture pins of each loop, as glob patterns on full pin names
set loop_registers {
    class_pick {
        {u_sched.last_class*/CLK u_sched.credit*/CLK u_sched.pending_*/CLK}
        {u_sched.last_class*/D u_sched.credit*/D u_sched.pending_*/D u_sched.sched_pick_class*/D}
    }
    token_bucket {
        {u_sched.g_bucket*.level*/CLK}
        {u_sched.g_bucket*.level*/D}
    }
    next_head {
        {u_bufmgr.u_link_ram*.u_macro/rclk}
        {u_bufmgr.u_link_ram*.u_macro/raddr_in*}
    }
    statistics_forward {
        {u_stats.s3_sum*/CLK u_stats.s2_from*/CLK}
        {u_stats.s3_sum*/D}
    }
}

set out [open $report w]
puts $out "corner $corner"
puts $out "mode $mode"

if {$mode eq "func" && $corner eq "slow"} {
    puts $out [format "%-20s %9s %7s %6s %9s  %s" loop slack levels cells wire_um "worst path"]
    foreach {loop patterns} $loop_registers {
        set from [get_pins [lindex $patterns 0]]
        set to   [get_pins [lindex $patterns 1]]
        set path [lindex [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack] 0]
        if {$path eq ""} { error "no timed path in loop $loop" }
        lassign [path_figures $path] levels cells wire
        puts $out [format "%-20s %9.1f %7d %6d %9.1f  %s -> %s" $loop [get_property $path slack] $levels $cells $wire \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $out [format "macro distance next_head %.1f um (link macro rdata_out to the head registers)" \
        [macro_distance u_bufmgr.u_link_ram*.u_macro/rdata_out* u_bufmgr.head*]]
    puts $out [format "macro distance next_head_address %.1f um (link macro raddr_in to the head registers)" \
        [macro_distance u_bufmgr.u_link_ram*.u_macro/raddr_in* u_bufmgr.head*]]
    puts $out [format "macro distance statistics_forward %.1f um (statistics macro rdata_out to the sum registers)" \
        [macro_distance u_stats.u_stats_ram.u_macro/rdata_out* u_stats.s3_sum*]]
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

set side [expr {$corner eq "fast" ? "min" : "max"}]
puts $out [format "worst %s endpoints" [expr {$side eq "max" ? "setup" : "hold"}]]
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "no timed paths in $corner $mode" }
set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
foreach entry [lrange $ranked 0 9] {
    set path [lindex $entry 1]
    lassign [path_figures $path] levels cells wire
    puts $out [format "endpoint %9.1f %-14s %3d %8.1f  %s -> %s" [get_property $path slack] \
        [string map {" " _} [path_class $path]] $levels $wire \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Worst setup endpoint of each unit, for the trial
if {$placed && $side eq "max"} {
    puts $out "worst setup by unit"
    foreach unit {u_intake u_admit u_bufmgr u_sched u_output u_stats u_tod u_csr} {
        set path [lindex [find_timing_paths -path_delay max -to [get_pins -hierarchical $unit.*/D] -sort_by_slack] 0]
        if {$path eq ""} { error "no timed path into $unit" }
        lassign [path_figures $path] levels cells wire
        puts $out [format "unit %-9s %9.1f %3d %8.1f  %s -> %s" $unit [get_property $path slack] $levels $wire \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts $out "end"
close $out
puts [read [open $report]]
