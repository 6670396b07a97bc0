# ============================================================================
# hold_report.tcl    Hold buffers and endpoint hold slack at FF
# ============================================================================

set corners fast
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count 4

set mode $::env(HOLD_MODE)
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

if {$::env(HOLD_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    read_spef $::env(HOLD_PARASITICS)
}

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set data_macro_pattern {^u_bufmgr\.u_data_ram(_low|_high)?\[[0-9]+\]\.u_macro$}
set data_write_pins {wen_in waddr_in wdata_in wmask_in}
set data_read_pins  {ren_in raddr_in}

# Eight data macros, the link macro and the statistics macro, unless the
# level gives other counts
if {![info exists macro_count]}      { set macro_count 10 }
if {![info exists data_macro_count]} { set data_macro_count 8 }
set data_macros 0
set other_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $data_macro_pattern [get_full_name [get_cells [$inst getName]]]]} {
        incr data_macros
    } else {
        incr other_macros
    }
}
if {$data_macros != $data_macro_count || $other_macros != $macro_count - $data_macro_count} {
    error "expected $data_macro_count data macros and [expr {$macro_count - $data_macro_count}] others,\
           found $data_macros and $other_macros"
}

# Class of an endpoint pin, as the report's table names it
proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} { return other }
    set cell   [get_cells -of_objects $pin]
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![regexp $::data_macro_pattern [get_full_name $cell]]} { return macro_other }
        regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} terminal
        if {$terminal in $::data_write_pins} { return data_write }
        if {$terminal in $::data_read_pins}  { return data_read }
        return other
    }
    if {![is_flop_master $master]} { return other }
    if {[is_synchronizer $inst]} { return sync }
    if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
    return flop
}

# Every endpoint with its class and FF hold slack. Endpoints without a
# constrained path report an infinite slack and are left out.
set endpoint_slack [dict create]
set class_count [dict create]
set out [open $::env(HOLD_OUT).part w]
puts $out "mode $mode"
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set name  [get_full_name $pin]
    set class [endpoint_class $pin]
    dict set endpoint_slack $name $slack
    dict incr class_count $class
    puts $out [format "endpoint %s %s %.3f" $name $class $slack]
}

# A class that comes out empty means a name or module that no longer matches.
foreach class {flop scan sync data_write data_read macro_other} {
    if {![dict exists $class_count $class]} { error "no timed endpoint of class $class" }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Traces run through inverters as well as buffers, since a flop with only a
# QN output drives its loads through an inverter.
proc passes_through {cell} {
    set name [get_property $cell ref_name]
    if {![info exists ::passes($name)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        set ::passes($name) [expr {$lib_cell ne ""
                                   && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    return $::passes($name)
}

proc output_pin {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

# Endpoints that a cell's output reaches through buffers and inverters
proc reached_endpoints {cell} {
    set reached {}
    set queue [list $cell]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        set net [get_nets -quiet -of_objects [output_pin $current]]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $::endpoint_slack $name]} {
                lappend reached $name
            } elseif {[passes_through [get_cells -of_objects $load]]} {
                lappend queue [get_cells -of_objects $load]
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            if {[dict exists $::endpoint_slack [get_full_name $port]]} { lappend reached [get_full_name $port] }
        }
    }
    lsort -unique $reached
}

# Input port that drives a cell through buffers and inverters, or "-"
proc source_port {cell} {
    while {1} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net   [get_nets -quiet -of_objects $input]
        if {$net eq ""} { return - }
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $port]} { return [get_full_name [lindex $port 0]] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} { return - }
        set cell [get_cells -of_objects [lindex $driver 0]]
        if {![passes_through $cell]} { return - }
    }
}

# Each buffer with its source port, the start of the worst hold path through
# it, that path's endpoint and the endpoints that its output reaches
if {$::env(HOLD_TRACE)} {
    set traced 0
    foreach cell [get_cells hold*] {
        set path [lindex [find_timing_paths -path_delay min -through [output_pin $cell]] 0]
        if {$path eq ""} { error "no hold path runs through [get_full_name $cell]" }
        set start [get_property $path startpoint]
        set start_port [expr {[$start is_top_level_port] ? [get_full_name $start] : "-"}]
        puts $out [format "buffer %s area %.6f source %s start %s worst %s %.3f reaches %s" \
            [get_full_name $cell] [get_property $cell area] [source_port $cell] $start_port \
            [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [join [reached_endpoints $cell] " "]]
        incr traced
    }
    lassign [hold_buffers] count area share
    if {$count != $traced} { error "traced $traced hold buffers of $count" }
    puts $out [format "buffers %d area %.6f share %.6f" $count $area $share]
}

puts $out "end"
close $out
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
