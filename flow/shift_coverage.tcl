# ============================================================================
# shift_coverage.tcl    Scan inputs and gated clocks timed in shift mode
# ============================================================================

set netlist $::env(COVERAGE_NETLIST)
set sdc     $::env(COVERAGE_SDC)
set process $::env(COVERAGE_PROCESS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Cell views and design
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
read_verilog $netlist
link_design mlb
read_sdc $sdc

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# A scan input is timed when it has both a setup and a hold slack. A clock
# pin carries a rising clock when its rising edge has an early and a late
# arrival. Spare cells are tied off and counted apart.
proc timed {pin} {
    expr {[get_property $pin slack_max] ne "INF" && [get_property $pin slack_min] ne "INF"}
}

proc rising {pin} {
    expr {[get_property $pin arrival_max_rise] ne "-INF" && [get_property $pin arrival_min_rise] ne "INF"}
}

set rows {}
set missing {}
set failed 0

proc count {label pins test} {
    upvar rows rows missing missing failed failed
    set total 0
    set passed 0
    set spares 0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match spare_* $name]} { incr spares; continue }
        incr total
        if {[$test $pin]} { incr passed } else { lappend missing "$label $name" }
    }
    lappend rows [list $label $total $passed $spares]
    if {$total == 0 || $passed != $total} { set failed 1 }
}

count "scan inputs timed"          [get_pins -quiet */SI]   timed
count "gate outputs rising"        [get_pins -quiet */GCLK] rising
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile*"]
count "register-file clocks rising" [get_pins -quiet -of_objects $macros -filter "lib_pin_name =~ ?clk"] rising

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-30s %8s %8s %8s" "shift mode, $process" total timed spares]
foreach row $rows {
    lassign $row label total passed spares
    puts [format "%-30s %8d %8d %8d" $label $total $passed $spares]
}
foreach line [lrange $missing 0 19] { puts "UNTIMED $line" }
if {[llength $missing] > 20} { puts "UNTIMED and [expr {[llength $missing] - 20}] more" }

if {$failed} {
    puts "SHIFT COVERAGE FAIL"
    exit 1
}
puts "SHIFT COVERAGE PASS"
