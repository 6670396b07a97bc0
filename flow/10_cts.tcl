# ============================================================================
# 10_cts.tcl    Clock trees, macro clock schedule and timing repair
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_stage $build_dir/place/8_detail.odb $::env(SDC_FUNC)

set report_dir $build_dir/cts
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M2-M7

set root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tap_buffer     BUFx12f_ASAP7_75t_L
set pin_buffer     BUFx16f_ASAP7_75t_L
set tree_max_skew  60

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock gates to LVT
# ----------------------------------------------------------------------------

set lvt_gate [$db findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $lvt_gate
        incr swapped
    }
}
puts "clock gates to LVT: $swapped"

# ----------------------------------------------------------------------------
# Register file clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the ten register files on a macro tree of their
# own, clocked well apart from the flops. Their clock pins leave the net for
# the build and are hung on the flop tree after it, to the schedule. Where a
# clock gate drives the pin alone, the gate's clock input leaves instead,
# and the gate is hung beside the pin in place of the pin buffer.
proc pin_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] eq "core_clk"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { return "" }
    if {[llength [$net getITerms]] != 2} { error "[$net getName] drives more than one register file clock pin" }
    return [$driver getInst]
}

set macro_pins  {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        set gate  [pin_gate $iterm]
        set hang  [expr {$gate eq "" ? $iterm : [$gate findITerm CLK]}]
        if {[$hang getNet] eq "NULL" || [[$hang getNet] getName] ne "core_clk"} {
            error "[$inst getName]/$name is not on core_clk, directly or through one clock gate"
        }
        $hang disconnect
        lappend macro_pins  $iterm
        lappend macro_gates $gate
    }
}
puts "register file clock pins taken off: [llength $macro_pins], through gates: [llength [lsearch -all -not $macro_gates {}]]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, but trunks go on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf $root_buffer \
    -buf_list $tree_buffers \
    -max_skew $tree_max_skew

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# cfg_clk balanced to core_clk
# ----------------------------------------------------------------------------

# The cfg_clk tree has a seventh of the sinks and came out 45 ps early in
# R6. Buffers at its root delay the whole tree until the mean flop arrivals
# at the slow corner lie within 10 ps.
set balance_buffer BUFx4_ASAP7_75t_L
set core_mean [lindex [flop_latency core_clk slow] 1]
proc delay_cfg_clk {} {
    global balance_buffer core_mean
    foreach step {1 2 3 4 5 6 7 8} {
        set gap [expr {$core_mean - [lindex [flop_latency cfg_clk slow] 1]}]
        puts [format "cfg_clk %.1f ps before core_clk" $gap]
        if {$gap < 10.0} break
        insert_buffer -buffer_cell $balance_buffer -net cfg_clk -buffer_name cfg_clk_delay -net_name cfg_clk_delay
        estimate_parasitics -placement
    }
}
delay_cfg_clk

# On the compact outline the tree builder left cfg_clk 40 ps late instead,
# with a chain of single buffers below its root. The buffers of that chain
# go one at a time, the root buffer kept, until the mean arrivals lie
# within 10 ps.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

foreach step {1 2 3} {
    set late [expr {[lindex [flop_latency cfg_clk slow] 1] - $core_mean}]
    puts [format "cfg_clk %.1f ps after core_clk" $late]
    if {$late < 10.0} break
    set net   [$block findNet cfg_clk]
    set chain {}
    while {[llength [set loads [clock_loads $net]]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {[llength $chain] < 2} break
    set buffer  [lindex $chain 1]
    set in_net  [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    puts "cfg_clk chain buffer [$buffer getName] ([[$buffer getMaster] getName]) removed"
    foreach iterm [clock_loads $out_net] {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    estimate_parasitics -placement
}

# A removed chain buffer can take more delay out than the tree was late: in
# run R32 the second removal turned 11.4 ps late into 29.1 ps early, and
# the scan chains and input ports then took 21% more hold buffers. Root
# buffers then delay the tree again, as above, where it is 10 ps early or
# more. Where no removal overshot, this finds the gap under 10 ps and adds
# nothing.
delay_cfg_clk

# ----------------------------------------------------------------------------
# Register file clock pins to the schedule
# ----------------------------------------------------------------------------

# Nets of the core_clk tree behind buffers alone, each with its driver
proc buffer_tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {![get_property $cell is_buffer]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] $inst]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc pin_name {iterm} {
    get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Midway slow-corner latency at the output of each tree buffer
set tree_nets {}
foreach entry [buffer_tree_nets [$block findNet core_clk]] {
    lassign $entry net inst
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    lassign [pin_latency $output core_clk slow] early late
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    lappend tree_nets [list $net [expr {($early + $late) / 2.0}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "core_clk tree nets behind buffers: [llength $tree_nets]"

set mean_arrival [lindex [flop_latency core_clk slow] 1]
puts [format "mean core_clk flop arrival, slow: %.1f ps" $mean_arrival]

# Planned offset of each pin; pins in no group aim at the mean.
foreach iterm $macro_pins { set planned([pin_name $iterm]) 0.0 }
foreach {group offset patterns} $skew_schedule {
    if {abs($offset) > $skew_offset_limit} { error "group $group: offset $offset beyond $skew_offset_limit ps" }
    foreach pin [get_pins $patterns] { set planned([get_full_name $pin]) $offset }
}

# Tree nets ranked for a target: arrival, the delay through the buffers and
# 0.2 ps for each um between the net's driver and the pin
proc ranked_tree_nets {target through x y} {
    set ranked {}
    foreach entry $::tree_nets {
        lassign $entry net arrival net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance > 200.0} continue
        lappend ranked [list [expr {abs($arrival + $through + 0.2 * $distance - $target)}] {*}$entry]
    }
    lmap entry [lsort -real -index 0 $ranked] { lrange $entry 1 end }
}

# Midway slow-corner latency at a pin
proc slow_latency {pin} {
    lassign [pin_latency [get_pins $pin] core_clk slow] early late
    expr {($early + $late) / 2.0}
}

# Moves a buffer's input to a tree net, and the buffer beside the net's driver
proc feed_buffer {buffer entry} {
    lassign $entry net arrival x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round(($y + 0.27) * $::dbu)}]
}

# A tap is kept only if the slews behind it stay under the clock transition
# limit with a margin for routing.
set slew_guard [expr {[clock_transition_limit] - 8.0}]

# Each pin gets two buffers of its own, so that the read and write clocks of
# a register file split: one beside the pin, which drives its 25 fF, and one
# beside the driver of a tree net, which drives the wire between them. No
# tree net then carries a long branch or a heavy pin. Each try times the
# best net of the ranking and corrects the delay that the ranking assumes
# through the buffers from what it measured. The net that lands nearest the
# target is kept. A gated pin gets the tap alone: its gate stands beside the
# pin in place of the pin buffer, and is left untouched by repair.
set index 0
foreach iterm $macro_pins gate $macro_gates {
    set name [pin_name $iterm]
    lassign [iterm_xy $iterm] x y
    set target [expr {$mean_arrival + $planned($name)}]
    set first  [lindex [ranked_tree_nets $target 40.0 $x $y] 0]
    lassign $first net arrival net_x net_y
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.0 : -1.0}]
    if {$gate eq ""} {
        $iterm connect $net
        insert_buffer -buffer_cell $pin_buffer -load_pins [list $name] \
            -location [list [expr {$x + 1.5 * $side}] $y] \
            -buffer_name macro_clock_pin_$index -net_name macro_clock_pin_$index
        set beside [[[$iterm getNet] getFirstOutput] getInst]
        set input  A
    } else {
        $gate setLocation [expr {round(($x + 1.5 * $side) * $dbu)}] [expr {round($y * $dbu)}]
        [$gate findITerm CLK] connect $net
        set beside $gate
        set input  CLK
    }
    set pin_input [get_full_name [get_pins "[$beside getName]/$input"]]
    insert_buffer -buffer_cell $tap_buffer -load_pins [list $pin_input] \
        -location [list $net_x [expr {$net_y + 0.27}]] \
        -buffer_name macro_clock_tap_$index -net_name macro_clock_tap_$index
    set buffer [[[[$beside findITerm $input] getNet] getFirstOutput] getInst]
    if {$gate ne ""} {
        $gate setDoNotTouch 1
        [$iterm getNet] setDoNotTouch 1
    }

    set best   $first
    set best_error 1e9
    set through 40.0
    set tried {}
    foreach attempt {1 2 3 4 5 6 7 8} {
        set entry ""
        foreach candidate [ranked_tree_nets $target $through $x $y] {
            if {[lindex $candidate 0] ni $tried} { set entry $candidate; break }
        }
        if {$entry eq ""} break
        lappend tried [lindex $entry 0]
        feed_buffer $buffer $entry
        estimate_parasitics -placement
        set latency [slow_latency $name]
        set error   [expr {$latency - $target}]
        set slew    [trim_slew $buffer]
        if {$slew <= $slew_guard && abs($error) < abs($best_error)} {
            set best $entry
            set best_error $error
        }
        if {$slew <= $slew_guard && abs($error) <= 4.0} break
        lassign $entry net arrival net_x net_y
        set through [expr {$latency - $arrival - 0.2 * (abs($net_x - $x) + abs($net_y - $y))}]
    }
    feed_buffer $buffer $best
    puts [format "%-40s target %6.1f error %6.1f from %s" $name $target $best_error [[lindex $best 0] getName]]
    incr index
}
estimate_parasitics -placement

set_dont_touch [get_cells -quiet {macro_clock_* cfg_clk_delay*}]
detailed_placement
estimate_parasitics -placement

clock_report $report_dir/clock_tree.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The register files take 50 ps of hold at every corner, so hold is repaired
# at SS and FF together.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

clock_report $report_dir/clock.rpt

file delete $report_dir/func.summary.rpt
foreach command {
    {report_wns}
    {report_tns}
    {report_tns -min}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -append -quiet -file $report_dir/func.summary.rpt $command
}
set out [open $report_dir/func.summary.rpt a]
foreach corner $corners {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
        puts $out [format "worst slack %s %s %.2f" $side $corner [get_property $path slack]]
    }
}
close $out
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $report_dir/func.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $report_dir/func.hold.rpt
puts [read [open $report_dir/func.summary.rpt]]

save_stage $build_dir/cts/10_cts.odb
