# ============================================================================
# 1_floorplan.tcl    Outline, rows, tracks and routing layers
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $build_dir/synth/mlb.v
link_design -hier mlb
read_constraints $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set site_name    asap7sc7p5t

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Every flop but those of the synchronizers becomes its scan twin after this
# stage, so it is counted at the twin's area here.
set db        [ord::get_db]
set block     [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer $inst]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu        [$block getDbUnitsPerMicron]
set cell_area  [expr {$cell_area / $dbu / $dbu}]

# Spare cells count towards the starting utilization: one cluster of each
# kind in every column (eight slices and control) at each of spare_rows,
# or spare_band_clusters in each band where a level gives them.
if {![info exists spare_band_clusters]} { set spare_band_clusters 9 }
if {$spare_rows > 0} {
    set cluster_area [expr {[[$db findMaster $spare_tie] getWidth] * [[$db findMaster $spare_tie] getHeight]}]
    foreach {master_name kind count} $spare_cells {
        set master [$db findMaster $master_name]
        set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight]}]
    }
    set spare_area [expr {$spare_band_clusters * $spare_rows * double($cluster_area) / $dbu / $dbu}]
    puts [format "spare area     %10.2f um2" $spare_area]
    set cell_area [expr {$cell_area + $spare_area}]
}
set macro_area [expr {$macro_area / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is aspect times as wide as tall, and the core inside a fixed margin
# holds the cells and macros at the target utilization:
# (aspect*h - 2m)(h - 2m) = area / utilization, solved for the die height h.
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set m  $core_margin
set qa $aspect
set qb [expr {-2.0 * $m * ($aspect + 1.0)}]
set qc [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# Rows are whole, so the core height is rounded to rows and the die follows it.
set rows        [expr {round(($die_height - 2.0 * $m) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $m}]
set die_width   [expr {$aspect * $die_height}]
set sites       [expr {round(($core_target / $core_height) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set margin_x    [expr {($die_width - $core_width) / 2.0}]
set margin_x    [expr {round($margin_x / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]

# A level whose outline the chip fixes gives its die and core, in um, and
# the utilization above is then only what the cells fill of that core.
if {[info exists fixed_die]} {
    lassign $fixed_die die_width die_height
    lassign $fixed_core margin_x m core_right core_top
    set core_width  [expr {$core_right - $margin_x}]
    set core_height [expr {$core_top - $m}]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $m [expr {$margin_x + $core_width}] [expr {$m + $core_height}]] \
    -site      $site_name

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M8 and above carry nothing of this block.
set_routing_layers -signal M2-M7 -clock M2-M7

set core [$block getCoreArea]
set die  [$block getDieArea]
puts [format "cell area      %10.2f um2 (flops at scan area)" $cell_area]
puts [format "macro area     %10.2f um2" $macro_area]
puts [format "die            %10.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "core           %10.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "utilization    %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

save_stage $build_dir/floorplan/1_floorplan.odb
