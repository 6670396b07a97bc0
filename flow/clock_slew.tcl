# ============================================================================
# clock_slew.tcl    Slew at every pin of the clock trees, one corner and mode
# ============================================================================
#
# Each clock is walked from its port through every buffer, inverter and
# clock gate to the clock pins of the flops and register files. Each pin gets
# one line with its worst late slew (rise or fall), its depth in cells from
# the port and the late arrival of the rising clock edge, in ps:
#
#     pin CLOCK KIND NAME SLEW LEVEL ARRIVAL MASTER
#
# KIND is port, cell_input, cell_output, gate_input, gate_output, flop or
# macro. The corner and mode come from CLOCK_SLEW_CORNER and TIMING_MODE, one
# corner to a session, and the parasitics from the final layout's SPEF.

set corner $::env(CLOCK_SLEW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]

set mode   $::env(TIMING_MODE)
set sdc    $::env(SDC_[string toupper $mode])
set report $::env(CLOCK_SLEW_REPORT)

read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)

set block [ord::get_db_block]

# Slew, level, arrival and master of a pin, as written to the report
proc pin_line {clock kind name level master} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    set slew    [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    if {$slew eq "" || $arrival eq ""} { error "no slew or arrival at $name" }
    format "pin %s %s %s %.2f %d %.2f %s" $clock $kind $name $slew $level $arrival $master
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set out [open $report w]
puts $out "corner $corner"
puts $out "mode $mode"
set total 0
foreach clock {core_clk cfg_clk tod_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "no port $clock" }
    puts $out [pin_line $clock port $clock 0 -]
    incr total
    set queue [list [list [$port getNet] 0]]
    set seen  [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [iterm_name $iterm]
            if {[$master isBlock]} {
                set kind macro
            } elseif {[string match ICG* [$master getName]]} {
                set kind gate_input
            } elseif {[is_flop_master $master]} {
                set kind flop
            } else {
                set kind cell_input
            }
            puts $out [pin_line $clock $kind $name $level [$master getName]]
            incr total
            if {$kind in {macro flop}} continue
            # A clock gate passes the clock from CLK alone; its enables end here.
            if {$kind eq "gate_input" && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set out_kind [expr {$kind eq "gate_input" ? "gate_output" : "cell_output"}]
                set out_name [iterm_name $output]
                puts $out [pin_line $clock $out_kind $out_name [expr {$level + 1}] [$master getName]]
                incr total
                lappend queue [list [$output getNet] [expr {$level + 1}]]
            }
        }
    }
}
puts $out "pins $total"
close $out
puts "clock slew, $corner, $mode: $total pins written to $report"
