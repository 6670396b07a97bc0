# ============================================================================
# 2_macros.tcl    Register file placement from the data flow
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
load_stage $build_dir/floorplan/1_floorplan.odb $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]

# Positions go on the site grid in x and on the M4 track pitch in y, so that
# every macro pin lies on a track.
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# The router drops each pin's via on the M5 track nearest to the pin. Where
# that track lies inside the macro, the via's M4 pad comes too close to the
# macro's own M4 supply stripes, 48 nm in from its pin edge: detailed
# routing left about 400 violations at each of the three macros placed so
# (R6). Each macro moves by whole sites, at most eight, to where an M5 track
# runs 6 to 18 nm outside its pin edge.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]

proc outside_gap {edge outward} {
    set edge [expr {round($edge * $::dbu)}]
    set best 1e9
    foreach track $::m5_tracks {
        set gap [expr {$outward * ($track - $edge)}]
        if {$gap >= 0 && $gap < $best} { set best $gap }
    }
    return $best
}

proc clear_of_tracks {x width orientation} {
    set outward [expr {$orientation eq "MY" ? 1 : -1}]
    set edge    [expr {$orientation eq "MY" ? $x + $width : $x}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set shift [expr {$step * 0.054}]
        set gap [outside_gap [expr {$edge + $shift}] $outward]
        if {$gap >= 6 && $gap <= 18} { return [expr {$x + $shift}] }
    }
    error "no site within eight of x $x puts an M5 track just outside the pin edge"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro's pins lie on its west edge at R0. Macros west of the control
# column are mirrored (MY) so that their pins face east, into their own
# column and towards the control column; those east of it stay at R0.
# Where a slice has a low and a high macro, the low one stands at the west
# side of its column (MY) and the high one at the east side (R0), pin edges
# facing each other across the slice's logic. Two link macros face each
# other in the same way, link_pin_gap apart, across the head logic.
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name   [$inst getName]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [snap [expr {$core_top - $height}] 0.048]

    if {[regexp {u_data_ram\\?\[([0-7])\\?\]} $name -> slice]} {
        if {$slice < 4} {
            set x [expr {[column_left $slice] + $column_channel}]
            set orientation MY
        } else {
            set x [expr {[column_right $slice] - $column_channel - $width}]
            set orientation R0
        }
    } elseif {[regexp {u_data_ram_(low|high)\\?\[([0-7])\\?\]} $name -> half slice]} {
        if {$half eq "low"} {
            set x [expr {[column_left $slice] + $column_channel}]
            set orientation MY
        } else {
            set x [expr {[column_right $slice] - $column_channel - $width}]
            set orientation R0
        }
    } elseif {[regexp {u_link_ram_(low|high)} $name -> half]} {
        set x [expr {[column_left control] + $column_channel}]
        set orientation MY
        if {$half eq "high"} {
            set x [expr {$x + $width + $link_pin_gap}]
            set orientation R0
        }
    } elseif {[string match *u_link_ram* $name]} {
        set x [expr {[column_left control] + $column_channel}]
        set orientation MY
    } elseif {[string match *u_stats_ram* $name]} {
        set x [expr {[column_right control] - $column_channel - $width}]
        set orientation R0
    } else {
        error "macro $name ([$master getName]) has no place in the floorplan"
    }
    set x [expr {$core_left + [snap [expr {$x - $core_left}] 0.054]}]
    set x [clear_of_tracks $x $width $orientation]

    if {$y - $core_bottom < $min_rows_below} {
        error [format "macro %s leaves %.2f um of rows below it, under %.1f" $name [expr {$y - $core_bottom}] $min_rows_below]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $name $x $y $width $height $orientation]
}
if {![info exists macro_count]} { set macro_count 10 }
if {[llength $placed] != $macro_count} {
    error "expected $macro_count macros, found [llength $placed]"
}

# ----------------------------------------------------------------------------
# Pin edge keep-outs
# ----------------------------------------------------------------------------

# Rows under the macros and in a halo around them go. Beyond the halo on the
# pin edge a soft blockage keeps global placement from packing the pin
# escapes full; legalization may still use it, and the taps stay in it.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

foreach entry $placed {
    lassign $entry name x y width height orientation
    set bottom [expr {$y - $row_halo}]
    set top    [expr {min($y + $height + $row_halo, $core_top)}]
    if {$orientation eq "R0"} {
        set edge [expr {$x - $row_halo}]
        set soft [list [expr {$edge - $pin_soft_width}] $bottom $edge $top]
    } else {
        set edge [expr {$x + $width + $row_halo}]
        set soft [list $edge $bottom [expr {$edge + $pin_soft_width}] $top]
    }
    create_blockage -region $soft -soft
    puts [format "%-36s %-3s x %8.3f y %7.3f" $name $orientation $x $y]
}

# The register file's M4 supply stripes end 48 nm inside its pin edge, so a
# pin reached by a via on an M5 track over the macro shorts to them. A
# level that sets m5_pin_keepout bars M5 from that band of each macro.
if {[info exists m5_pin_keepout]} {
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach entry $placed {
        lassign $entry name x y width height orientation
        if {$orientation eq "R0"} {
            set band [list $x [expr {$x + $m5_pin_keepout}]]
        } else {
            set band [list [expr {$x + $width - $m5_pin_keepout}] [expr {$x + $width}]]
        }
        odb::dbObstruction_create $block $m5 \
            [expr {round([lindex $band 0] * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round([lindex $band 1] * $dbu)}] [expr {round(($y + $height) * $dbu)}]
    }
    puts "M5 keep-outs along [llength $placed] pin edges, $m5_pin_keepout um wide"
}

save_stage $build_dir/floorplan/2_macros.odb
