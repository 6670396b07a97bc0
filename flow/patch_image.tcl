# ============================================================================
# patch_image.tcl    Picture of the metal patch region
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Patch objects: used spares and the cells they feed, then the nets
set spares {}
set cells  {}
set nets   {}
set list [open $::env(IMAGE_PATCH) r]
while {[gets $list line] >= 0} {
    lassign $line kind name
    lappend ${kind}s $name
}
close $list

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set xlo 1e9
set ylo 1e9
set xhi -1e9
set yhi -1e9
foreach name [concat $spares $cells] {
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} { error "instance $name of the patch is not in the DEF" }
    set box [$inst getBBox]
    set xlo [expr {min($xlo, [$box xMin] / double($dbu))}]
    set ylo [expr {min($ylo, [$box yMin] / double($dbu))}]
    set xhi [expr {max($xhi, [$box xMax] / double($dbu))}]
    set yhi [expr {max($yhi, [$box yMax] / double($dbu))}]
    set group [expr {$name in $spares ? 0 : 1}]
    gui::highlight_inst [$inst getName] $group
    set label_y [expr {[$box yMax] / double($dbu) + 0.3 + 1.2 * ([lsearch $spares $name] + 1)}]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $label_y $name {bottom center} white 14
}
foreach name $nets {
    set net [$block findNet [database_name $name]]
    if {$net eq "NULL"} { error "net $name of the patch is not in the DEF" }
    gui::highlight_net [$net getName] 2
}

# Picture area: the patch cells with a margin
set margin 6.0
set area [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2000.0}]
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
# Every instance is hidden but the highlighted ones, and every wire but
# the highlighted nets
gui::set_display_controls "Instances/*" visible false
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE_PNG)
