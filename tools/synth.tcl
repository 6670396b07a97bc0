# ============================================================================
# synth.tcl    Synthesis of the MLB block
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The register files go last, since the first library sets the time unit
# (ps) and theirs is ns.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL) for the
# swap after the floorplan, so the Q-output flops are barred. Scan cells
# come in only with that swap, and ICGx1_ASAP7_75t_R is the only clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronizers and reset synchronizers stay as modules, so that the scan
# swap can find their flops by the module that holds them.
set_keep_hierarchy mlb_sync mlb_reset_sync

set read_options {}
if {[info exists ::env(SESSIONS)] && $::env(SESSIONS) ne ""} {
    lappend read_options -parameter SESSIONS=$::env(SESSIONS)
}
read_rtl -top mlb {*}$read_options {*}$rtl_files
link_design mlb

read_sdc -read_dir /opt/signoff $sdc_file

# Gates inferred beside those that the RTL instantiates
set_clock_gating -cells ICGx1_ASAP7_75t_R

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_netlist $out_dir/mlb.v
write_hints $out_dir/hints

report_results
report_cell_usage -flat > $out_dir/cells.rpt

set is_register {}
foreach cell [all_registers -cells] { dict set is_register [get_full_name $cell] 1 }

set count [dict create flops 0 gates 0 logic 0 macros 0]
set area  [dict create flops 0.0 gates 0.0 logic 0.0 macros 0.0]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set group macros
    } elseif {[dict exists $is_register [get_full_name $cell]]} {
        set group flops
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
        set group gates
    } else {
        set group logic
    }
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + [get_property $cell area]}]
}

set report [open $out_dir/area.rpt w]
puts $report [format "%-26s %10s %12s" "Group" "Cells" "Area (um2)"]
foreach {group label} {flops Flops gates "Clock gates" logic Combinational macros Macros} {
    puts $report [format "%-26s %10d %12.2f" $label [dict get $count $group] [dict get $area $group]]
}
set cells [expr {[dict get $count flops] + [dict get $count gates] + [dict get $count logic]}]
set cell_area [expr {[dict get $area flops] + [dict get $area gates] + [dict get $area logic]}]
puts $report [format "%-26s %10d %12.2f" "Standard cells" $cells $cell_area]
close $report
puts [read [open $out_dir/area.rpt]]
