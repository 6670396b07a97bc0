# ============================================================================
# routed_image.tcl    Routed layout picture with named macros
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# Picture area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set margin 10.0
set band   5.0
set die_top [expr {[$die yMax] / double($dbu)}]
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu) + $margin}] [expr {$die_top + $band}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2800.0}]

# Macro names and outlines
# The names go in a band above the die, where no wire runs behind them. Pin
# markers are hidden, since they stand as tall as that band. The gui draws
# outlines one pixel wide, so label_image.py adds the boxes afterwards.
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Pins" visible false
set macros [open $::env(IMAGE_MACROS) w]
puts $macros "area $area"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set xlo [expr {[$box xMin] / double($dbu)}]
    set ylo [expr {[$box yMin] / double($dbu)}]
    set xhi [expr {[$box xMax] / double($dbu)}]
    set yhi [expr {[$box yMax] / double($dbu)}]

    # u_bufmgr.u_data_ram\[3\].u_macro is named u_data_ram[3]
    set path [split [string map {\\ {}} [$inst getName]] .]
    set name [lindex [lsearch -all -inline -not -exact $path u_macro] end]

    # Nineteen macros 8 um wide leave no room for whole names, so a picture
    # may ask for short ones: lo 3 and hi 3 for the data register files of
    # slice 3, link lo, link hi and stats.
    set label $name
    if {[info exists ::env(IMAGE_SHORT_NAMES)]} {
        if {[regexp {^u_data_ram_(low|high)\[([0-7])\]$} $name -> half slice]} {
            set label "[string range $half 0 1] $slice"
        } elseif {[regexp {^u_link_ram_(low|high)$} $name -> half]} {
            set label "link [string range $half 0 1]"
        } elseif {$name eq "u_stats_ram"} {
            set label stats
        }
    }
    gui::add_label [expr {($xlo + $xhi) / 2}] [expr {$die_top + 0.5}] $label {bottom center} white 18
    puts $macros "macro $name $xlo $ylo $xhi $yhi"
}
close $macros

# In a gui session save_image writes nothing unless it is given an area. The
# picture is saved as a PPM, which label_image.py reads without an image
# library.
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PPM)
