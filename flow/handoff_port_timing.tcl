# ============================================================================
# handoff_port_timing.tcl    Port arcs of the model or the netlist
# ============================================================================

set view      $::env(READBACK_VIEW)
set process   $::env(READBACK_PROCESS)
set ports     $::env(READBACK_PORTS)
set table     $::env(READBACK_TABLE)
set handoff   $::env(HANDOFF_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
file mkdir [file dirname $table]

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Design: the model in a top of its own, or the routed netlist
# ----------------------------------------------------------------------------

# The top that holds the model has the block's ports, each wired straight to
# the pin of the same name.
proc write_model_top {cell file} {
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set name  [$port name]
        set range ""
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            set first [[$bits next] name]
            set last  $first
            while {[$bits has_next]} { set last [[$bits next] name] }
            regexp {\[(\d+)\]$} $first -> high
            regexp {\[(\d+)\]$} $last  -> low
            set range "\[$high:$low\] "
        }
        lappend names $name
        lappend declarations "  [get_property $port direction] $range$name;"
    }
    set out [open $file w]
    puts $out "module mlb_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  mlb u_mlb ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
}

if {$view eq "model"} {
    read_liberty $::env(READBACK_MODEL)
    set cell [lindex [get_lib_cells */mlb] 0]
    if {$cell eq ""} { error "$::env(READBACK_MODEL) holds no cell mlb" }
    set top_file [file rootname $table]_top.v
    write_model_top $cell $top_file
    read_verilog $top_file
    link_design mlb_top
} else {
    read_verilog $handoff/mlb.v
    link_design mlb
}

# The wires are read ahead of the constraints, so that the port delays count
# from the mean clock arrival of the extracted trees. The model's
# clock-to-output arcs carry no derate, so the derates of the constraints
# apply to them here as they will at the top.
if {$view eq "netlist"} {
    read_spef $handoff/mlb.spef
    report_parasitic_annotation
}
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

# core_clk and tod_clk have no common period, which the timer notes at every
# search. Their crossings are bounded by set_max_delay, so the note is held.
suppress_msg 1010

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

# Each figure is what the model's arc at the pin stands for, with no driver
# and the constraint's load:
#   setup  data delay from the pin - capture clock latency + setup time
#   hold   capture clock latency - data delay from the pin + hold time
#   late   latest arrival at the pin after the launching clock edge
#   early  earliest arrival at the pin after the launching clock edge
proc ps {seconds} { sta::time_sta_ui $seconds }

proc worst_path {port side} {
    set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $from_to $port -path_delay $side -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1]
    lindex $ends 0
}

proc input_figure {end port side} {
    set at ""
    foreach point [get_property $end points] {
        if {[get_full_name [$point pin]] eq [get_full_name $port]} { set at [$point arrival]; break }
    }
    if {$at eq ""} { error "the $side path of [get_full_name $port] does not start at the port" }
    set data    [expr {[ps [$end data_arrival_time]] - [ps $at]}]
    set latency [ps [$end target_clk_delay]]
    set margin  [ps [$end margin]]
    expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}
}

proc output_figure {end port} {
    set tag [[$end path] tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        error "the launching clock of [get_full_name $port] is not in the tag '$tag'"
    }
    set waveform [[sta::find_clock $clock] waveform]
    set launch [ps [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
    expr {[ps [$end data_arrival_time]] - $launch}
}

# Every port but the clocks, in the order of its name. A port that no path
# reaches, such as scan_en in functional mode, is written as none.
set names [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]]
set shown {}
set out [open $table w]
foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set figures {max setup min hold}
    } else {
        set figures {max late min early}
    }
    dict for {side figure} $figures {
        set end [worst_path $port $side]
        if {$end eq ""} {
            set line "$name $figure - none"
        } elseif {$figure in {setup hold}} {
            set clock [get_property $end endpoint_clock]
            set line [format "%s %s %s %.2f" $name $figure [get_name $clock] [input_figure $end $port $side]]
        } else {
            set clock [get_property $end startpoint_clock]
            set line [format "%s %s %s %.2f" $name $figure [get_name $clock] [output_figure $end $port]]
        }
        puts $out $line
        if {$name in $ports} { lappend shown $line }
    }
}
close $out
puts "arcs of [llength $names] ports written to $table"
puts [join $shown \n]

# ----------------------------------------------------------------------------
# Reports of the ports shown
# ----------------------------------------------------------------------------

foreach name $ports {
    set port [get_ports $name]
    if {$port eq ""} { error "no port $name" }
    set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        report_checks $from_to $port -path_delay $side -format full_clock_expanded -digits 2
    }
}
