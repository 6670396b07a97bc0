# ============================================================================
# clock_report.tcl    Latency, skew and macro schedule of the clock trees
# ============================================================================

source [file join [file dirname [info script]] skew_schedule.tcl]

# Early and late latency of a rising clock edge at a pin, in one corner
proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock edge reaches [get_full_name $pin] in corner $corner"
    }
    list $early $late
}

# Names of the block masters, the register files
proc block_masters {} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend blocks [$master getName] }
        }
    }
    return $blocks
}

# {count area share} of the hold buffers, share in percent of the
# standard-cell area
proc hold_buffers {} {
    set blocks [block_masters]
    set cell_area 0.0
    set hold_area 0.0
    set count 0
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $blocks} continue
        set area [get_property $cell area]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [get_name $cell]]} {
            set hold_area [expr {$hold_area + $area}]
            incr count
        }
    }
    list $count $hold_area [expr {100.0 * $hold_area / $cell_area}]
}

# Clock pins of the flops of a clock, without macros and clock gates
proc flop_clock_pins {clock} {
    set blocks [block_masters]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $blocks || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

# {count mean min max late} of the midway latencies of a clock's flops
proc flop_latency {clock corner} {
    set sum 0.0
    set low  1e9
    set high -1e9
    set late -1e9
    set pins [flop_clock_pins $clock]
    foreach pin $pins {
        lassign [pin_latency $pin $clock $corner] early worst
        set middle [expr {($early + $worst) / 2.0}]
        set sum  [expr {$sum + $middle}]
        set low  [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        set late [expr {max($late, $worst)}]
    }
    list [llength $pins] [expr {$sum / [llength $pins]}] $low $high $late
}

# Writes the clock report of a stage and returns the macro pins' errors
# against the schedule as {pin planned achieved}.
proc clock_report {file} {
    set out [open $file w]
    puts $out [format "%-10s %-6s %7s %9s %9s %9s %9s %9s" clock corner flops mean min max skew insertion]
    foreach corner {slow fast} {
        foreach clock {core_clk cfg_clk tod_clk} {
            lassign [flop_latency $clock $corner] count mean low high late
            set means($clock,$corner) $mean
            puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner $count $mean $low $high \
                [expr {$high - $low}] $late]
        }
    }
    puts $out ""
    foreach corner {slow fast} {
        puts $out [format "cfg_clk mean less core_clk mean, %s: %.1f ps" $corner \
            [expr {$means(cfg_clk,$corner) - $means(core_clk,$corner)}]]
    }

    puts $out ""
    puts $out [format "%-40s %-11s %8s %9s %9s" pin group planned achieved error]
    set rows {}
    foreach {group offset patterns} $::skew_schedule {
        foreach pin [get_pins $patterns] { lappend rows [list $pin $group $offset] }
    }
    foreach pattern $::skew_unscheduled {
        foreach pin [get_pins $pattern] { lappend rows [list $pin none 0] }
    }
    set results {}
    foreach row $rows {
        lassign $row pin group offset
        lassign [pin_latency $pin core_clk slow] early late
        set achieved [expr {($early + $late) / 2.0 - $means(core_clk,slow)}]
        puts $out [format "%-40s %-11s %8.1f %9.1f %9.1f" [get_full_name $pin] $group $offset $achieved \
            [expr {$achieved - $offset}]]
        lappend results [list [get_full_name $pin] $offset $achieved]
    }

    lassign [hold_buffers] count area share
    puts $out ""
    puts $out [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area" $count $area $share]
    close $out
    puts [read [open $file]]
    return $results
}

# ----------------------------------------------------------------------------
# Schedule trim
# ----------------------------------------------------------------------------

# Clock-path slew limit of the functional constraints, in ps
proc clock_transition_limit {} {
    set file [open $::env(SDC_FUNC)]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
        error "no clock-path transition limit in $::env(SDC_FUNC)"
    }
    return $limit
}

# Worst slew at a buffer's output and at every pin that it drives, and one
# stage further where it drives the buffer or gate beside a register file pin
proc trim_slew {inst} {
    set worst 0.0
    set queue [list $inst]
    while {[llength $queue]} {
        set cell  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && ([string match macro_clock_pin_* [$load getName]] ||
                                              [string match ICG* [[$load getMaster] getName]])} {
                    lappend queue [$iterm getInst]
                }
            }
        }
    }
    return $worst
}

# The buffer that feeds the buffer or gate beside a register file clock pin
proc tap_buffer {pin} {
    set block  [ord::get_db_block]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set beside [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set clock  [expr {[string match ICG* [[$beside getMaster] getName]] ? "CLK" : "A"}]
    set input  [get_pins -of_objects [get_nets -of_objects [get_pins "[$beside getName]/$clock"]] -filter "direction == output"]
    $block findInst [get_full_name [get_cells -of_objects $input]]
}

# Sizes of the tap buffer from slowest to fastest. The buffer beside the pin
# stays at its full size, since the pin's 25 fF would break the clock slew
# limit behind a smaller one.
set trim_ladder {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# Error after the ladder beyond which a late tap takes SLVT. Releases 1.0 to
# 1.4 end the ladder within 8.5 ps, so they keep their LVT taps.
set trim_vt_allowance 10.0

# Steps the tap buffer of each scheduled pin that misses its plan by more
# than the allowance up or down the ladder, up to four times, and keeps the
# size that lands nearest with every slew behind it within the guard. Each
# step is timed on the parasitics that the caller names: placement,
# global_routing or none for parasitics already read or extracted.
proc trim_schedule {parasitics allowance guard} {
    set mean [lindex [flop_latency core_clk slow] 1]
    set rows {}
    foreach {group offset patterns} $::skew_schedule {
        foreach pin [get_pins $patterns] { lappend rows [list [get_full_name $pin] $offset] }
    }
    foreach pattern $::skew_unscheduled {
        foreach pin [get_pins $pattern] { lappend rows [list [get_full_name $pin] 0] }
    }
    set db [ord::get_db]
    set resized {}
    foreach row $rows {
        lassign $row name offset
        set inst  [tap_buffer $name]
        set start [[$inst getMaster] getName]
        set best  $start
        lassign [pin_latency [get_pins $name] core_clk slow] early late
        set best_error [expr {($early + $late) / 2.0 - $mean - $offset}]
        set best_slew  [trim_slew $inst]
        if {abs($best_error) <= $allowance && $best_slew <= $guard} continue
        set step  [expr {$best_error < 0 ? -1 : 1}]
        if {$best_slew > $guard} { set step 1 }
        set index [lsearch $::trim_ladder [regsub {_SL$} $start {_L}]]
        $inst setDoNotTouch 0
        foreach attempt {1 2 3 4} {
            incr index $step
            if {$index < 0 || $index >= [llength $::trim_ladder]} break
            $inst swapMaster [$db findMaster [lindex $::trim_ladder $index]]
            if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
            lassign [pin_latency [get_pins $name] core_clk slow] early late
            set error [expr {($early + $late) / 2.0 - $mean - $offset}]
            set slew  [trim_slew $inst]
            if {$slew <= $guard && ($best_slew > $guard || abs($error) < abs($best_error))} {
                set best [lindex $::trim_ladder $index]
                set best_error $error
                set best_slew  $slew
            }
            if {$slew > $guard && $step < 0} break
            if {$slew <= $guard && (abs($error) <= $allowance || ($error < 0) != ($step < 0))} break
        }
        $inst swapMaster [$db findMaster $best]

        # A pin still late by more than the Vt allowance at the end of the
        # ladder takes the SLVT twin of its tap buffer, of the same footprint.
        # In run R35 the data read clock of slice 7 stayed 17.4 ps late with
        # the largest LVT tap, beyond its group's 15 ps.
        if {$best_error > $::trim_vt_allowance} {
            set twin [regsub {_L$} $best {_SL}]
            if {$twin ne $best && [$db findMaster $twin] ne "NULL"} {
                $inst swapMaster [$db findMaster $twin]
                if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
                lassign [pin_latency [get_pins $name] core_clk slow] early late
                set error [expr {($early + $late) / 2.0 - $mean - $offset}]
                set slew  [trim_slew $inst]
                if {$slew <= $guard && abs($error) < abs($best_error)} {
                    set best $twin
                    set best_error $error
                    set best_slew  $slew
                } else {
                    $inst swapMaster [$db findMaster $best]
                }
            }
        }
        $inst setDoNotTouch 1
        puts [format "trim %-40s %-22s to %-22s error %6.1f slew %5.1f" $name $start $best $best_error $best_slew]
        if {$best ne $start} { lappend resized $inst }
    }
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
    return $resized
}
