# ============================================================================
# libraries.tcl    Technology, cell views and shared procedures
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set lib_dir   $platform/lib/NLDM
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mlb"}]

source [file join [file dirname [info script]] levels $level.tcl]

# A run that shares the machine gives its thread count in LAYOUT_THREADS.
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# A stage that sets corners to {slow fast} before sourcing this file gets the
# FF views as a second corner; a report may name one corner of slow, typical
# and fast; every other stage times the slow corner alone.
# The register files have a typical view only, which serves both corners.
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} { define_corners {*}$corners }

foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set scene   [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    # Standard cells first: the first library sets the time unit (ps).
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty {*}$scene $lib_dir/fakeregfile_128x64.lib
    read_liberty {*}$scene $lib_dir/fakeregfile_64x64.lib
}

# Flops without a scan twin and the smallest drive strengths stay out of repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Reads a file of constraints and stops on any warning, such as a name that
# matches nothing (STA-0366) or an exception with an empty list (STA-0471).
# The FF views lack one arc of XNOR2x2 and XOR2x2 (STA-1122), which the timer
# reports when it first times, so that warning is passed over.
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122}]
    if {[llength $warnings]} {
        error "constraints in $file do not read cleanly:\n[join $warnings \n]"
    }
}

# Reads the database of an earlier stage with its constraints.
proc load_stage {database sdc} {
    read_db $database
    read_constraints $sdc
    source $::platform/setRC.tcl
}

# Writes the stage's database, creating its folder.
proc save_stage {database} {
    file mkdir [file dirname $database]
    write_db $database
}

# Joins every supply pin to VDD or VSS, and stops on any that stays open.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_supplies
}

# Stops on any supply pin of any instance that is on no net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
}

# Flops of the reset and crossing synchronizers, which stay without scan.
proc is_synchronizer {inst} {
    set module [$inst getModule]
    if {$module eq "NULL"} { return 0 }
    # Uniquified copies keep the module name as a prefix (mlb_sync_u_req_sync).
    regexp {^mlb_(reset_)?sync} [$module getName]
}

# The scan twin of a flop master: DFFHQNx2 becomes SDFHx2, DFFLQNx1 SDFLx1.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}${suffix}
    }
    return ""
}

# Sequential standard cells by their Liberty view, clock gates aside
proc is_flop_master {master} {
    set name [$master getName]
    if {![info exists ::flop_masters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set ::flop_masters($name) [expr {$cell ne "" && ![$master isBlock] && ![string match ICG* $name]
                                         && [get_property $cell is_sequential]}]
    }
    return $::flop_masters($name)
}

# ----------------------------------------------------------------------------
# Strip columns
# ----------------------------------------------------------------------------

# The strip holds eight slice columns and, between slices 3 and 4, a control
# column of control_share slice widths. Columns are named 0 to 7 and control.

proc column_width {column} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set width [expr {[$core dx] / double([$block getDbUnitsPerMicron]) / (8.0 + $::control_share)}]
    expr {$column eq "control" ? $::control_share * $width : $width}
}

proc column_left {column} {
    set block [ord::get_db_block]
    set left  [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
    set width [column_width 0]
    if {$column eq "control"} { return [expr {$left + 4 * $width}] }
    if {$column < 4} { return [expr {$left + $column * $width}] }
    expr {$left + ($::control_share + $column) * $width}
}

proc column_right {column} {
    expr {[column_left $column] + [column_width $column]}
}
