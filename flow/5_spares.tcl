# ============================================================================
# 5_spares.tcl    Spare-cell clusters placed and fixed
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/scan/5_scan_swap.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Occupied sites
# ----------------------------------------------------------------------------

# Taps and macros are placed already. A cluster keeps clear of each macro's
# halo and of the soft keep-out on its pin edge, where the pin escapes run.
set blocked {}
set macro_zones {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend blocked [list $x0 $y0 $x1 $y1]
    if {[[$inst getMaster] isBlock]} {
        set keep [expr {$row_halo + $pin_soft_width}]
        if {[$inst getOrient] eq "MY"} {
            lappend macro_zones [list [expr {$x0 - $row_halo}] [expr {$y0 - $row_halo}] [expr {$x1 + $keep}] $y1]
        } else {
            lappend macro_zones [list [expr {$x0 - $keep}] [expr {$y0 - $row_halo}] [expr {$x1 + $row_halo}] $y1]
        }
    }
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 1e-6 && $bx0 < $x1 - 1e-6 && $y0 < $by1 - 1e-6 && $by0 < $y1 - 1e-6} { return 1 }
    }
    return 0
}

# Part of a column that no macro zone covers between heights y0 and y1, and
# the side (west, east or none) where the column's own macro stands
proc free_span {column y0 y1} {
    set start [column_left $column]
    set end   [column_right $column]
    set sides {}
    foreach zone $::macro_zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$zy1 <= $y0 || $zy0 >= $y1 || $zx1 <= $start || $zx0 >= $end} continue
        set own [expr {($zx0 + $zx1) / 2.0 > [column_left $column] && ($zx0 + $zx1) / 2.0 < [column_right $column]}]
        if {$zx0 - $start < $end - $zx1} {
            set start [expr {max($start, $zx1)}]
            if {$own} { lappend sides west }
        } else {
            set end [expr {min($end, $zx0)}]
            if {$own} { lappend sides east }
        }
    }
    list $start $end [expr {[llength $sides] == 1 ? $sides : "none"}]
}

# Free parts of a column between the macro zones that cross heights y0 to
# y1, each as {start end west east}, where west and east tell whether a
# macro zone or the column edge bounds the part on that side
proc free_parts {column y0 y1} {
    set left  [column_left $column]
    set right [column_right $column]
    set zones {}
    foreach zone $::macro_zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$zy1 <= $y0 || $zy0 >= $y1 || $zx1 <= $left || $zx0 >= $right} continue
        lappend zones [list $zx0 $zx1]
    }
    set parts {}
    set start $left
    set west  edge
    foreach zone [lsort -real -index 0 $zones] {
        lassign $zone zx0 zx1
        if {$zx0 > $start} { lappend parts [list $start [expr {min($zx0, $right)}] $west macro] }
        set start [expr {max($start, $zx1)}]
        set west  macro
    }
    if {$start < $right} { lappend parts [list $start $right $west edge] }
    return $parts
}

# Spans of the clusters in a column's free parts: a part of spare_part_split
# or wider gets one cluster in each half, beside the macro that bounds that
# half or in its middle; a narrower part gets one in its middle, and one
# under half that width none.
proc part_spans {column y0 y1} {
    set spans {}
    foreach part [free_parts $column $y0 $y1] {
        lassign $part start end west east
        set width [expr {$end - $start}]
        if {$width < $::spare_part_split / 2.0} continue
        if {$width < $::spare_part_split} {
            lappend spans [list $start $end none]
            continue
        }
        set middle [expr {($start + $end) / 2.0}]
        lappend spans [list $start $middle [expr {$west eq "macro" ? "west" : "none"}]]
        lappend spans [list $middle $end [expr {$east eq "macro" ? "east" : "none"}]]
    }
    return $spans
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set origin [lindex [$row getOrigin] 1]
        if {abs($origin / double($::dbu) - $y) < 1e-3} { return $row }
    }
    error "no row starts at y $y"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A cluster stands in the free part of every column at each of the
# spare_heights, given as shares of the core height. Its cells fill two rows
# from the middle of that part outwards, stepping past taps, and every input
# goes to the cluster's own tie cell.
if {[llength $spare_heights] != $spare_rows} { error "spare_heights does not give $spare_rows heights" }
set site_width 0.054
set row_height 0.27
set columns    {0 1 2 3 control 4 5 6 7}
set tie_master [$db findMaster $spare_tie]
set cluster    0
set placed     0
set area       0.0

foreach height $spare_heights {
    set y_middle [expr {$core_bottom + $height * ($core_top - $core_bottom)}]
    set first_row [expr {$core_bottom + round(($y_middle - $core_bottom) / $row_height - 1) * $row_height}]
    set rows [list $first_row [expr {$first_row + $row_height}]]

    foreach column $columns {
        # A level with two macros in a column, or three in the control
        # column, gives every free part of every column its own clusters,
        # since one span per column would leave a part between two macros
        # out of reach.
        if {[info exists spare_part_split]} {
            set spans [part_spans $column $first_row [expr {$first_row + 2 * $row_height}]]
        } else {
            lassign [free_span $column $first_row [expr {$first_row + 2 * $row_height}]] start end side

            # A level may give the control column two clusters in each band,
            # since one cluster in the middle of a wide column leaves its
            # corners out of reach: one beside each macro where both macros
            # cross the band, else one in the middle of each half.
            set spans [list [list $start $end $side]]
            if {$column eq "control" && $side eq "none" && [info exists spare_control_sides]} {
                if {$start > [column_left $column] + 1e-6} {
                    set spans [lmap control_side $spare_control_sides { list $start $end $control_side }]
                } else {
                    set middle [expr {($start + $end) / 2.0}]
                    set spans [list [list $start $middle none] [list $middle $end none]]
                }
            }
        }
        foreach span $spans {
            lassign $span start end side
            set cells {}
            foreach {master_name kind count} $spare_cells {
                for {set index 0} {$index < $count} {incr index} { lappend cells [list $master_name $kind $index] }
            }
            lappend cells [list $spare_tie tie 0]

            set width 0.0
            foreach cell $cells { set width [expr {$width + [[$db findMaster [lindex $cell 0]] getWidth] / double($dbu)}] }
            # Beside a single macro the cluster stands against its keep-out, so
            # that the strip between the end macros and the core edge stays
            # within reach.
            switch $side {
                west    { set x_begin [expr {$start + $site_width}] }
                east    { set x_begin [expr {$end - $width / 2.0 - 0.4 - $site_width}] }
                default { set x_begin [expr {($start + $end) / 2.0 - $width / 4.0}] }
            }
            set x_begin [expr {round($x_begin / $site_width) * $site_width}]
            if {$x_begin < $start} { error "cluster $cluster does not fit in column $column ($start to $end um)" }

            # Repair would split the tie net and give every input a tie cell of
            # its own outside the cluster, so the net and the cells are kept.
            set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
            set row_index 0
            set x $x_begin
            foreach cell $cells {
                lassign $cell master_name kind index
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} { error "spare cell $master_name is not in the libraries" }
                set cell_width [expr {[$master getWidth] / double($dbu)}]
                if {$row_index == 0 && $x + $cell_width > $x_begin + $width / 2.0 + 0.4} {
                    set row_index 1
                    set x $x_begin
                }
                set y [lindex $rows $row_index]
                while {[overlaps $x $y [expr {$x + $cell_width}] [expr {$y + $row_height}] $blocked]} {
                    set x [expr {$x + $site_width}]
                }
                if {$x + $cell_width > $end} { error "cluster $cluster runs past column $column" }

                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_${index}]
                $inst setOrient [[row_at $y] getOrient]
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus FIRM
                lappend blocked [list $x $y [expr {$x + $cell_width}] [expr {$y + $row_height}]]
                set x [expr {$x + $cell_width}]

                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {$kind eq "tie" ? [$mterm getIoType] eq "OUTPUT" : [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
                incr placed
                set area [expr {$area + $cell_width * $row_height}]
            }
            $tie_net setDoNotTouch 1
            puts [format "cluster %2d  column %-7s  x %7.3f to %7.3f  y %7.3f" $cluster $column $x_begin $x $first_row]
            incr cluster
        }
    }
}

puts [format "spare clusters %6d" $cluster]
puts [format "spare cells    %6d, %.2f um2" $placed $area]

connect_supplies
save_stage $build_dir/scan/5_spares.odb
