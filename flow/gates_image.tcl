# ============================================================================
# gates_image.tcl    Register-file clock gates beside their pins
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

# ----------------------------------------------------------------------------
# Gates, their taps and the gated nets
# ----------------------------------------------------------------------------

# Group 0 marks the gates, group 1 the gated clock nets into the macro pins
# and group 2 the tap buffers and their nets from the tree.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx8DC* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set macro 0
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {!$macro} continue
    gui::highlight_inst [$inst getName] 0
    gui::highlight_net [$gated getName] 1
    set tap_net [[$inst findITerm CLK] getNet]
    gui::highlight_net [$tap_net getName] 2
    gui::highlight_inst [[[$tap_net getFirstOutput] getInst] getName] 2
    incr gates
}
puts "register-file gates marked: $gates"

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------

gui::set_display_controls "Misc/Instances/Names" visible false
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set path [split [string map {\\ {}} [$inst getName]] .]
    set name [lindex [lsearch -all -inline -not -exact $path u_macro] end]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMax] / double($dbu)) - 6.0}] $name {center} white 14
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The gates stand at the macros' clock pins near the north edge, so the
# picture is the north strip from data slice 3 to data slice 4, with the
# link and statistics macros between them.
set area $::env(IMAGE_AREA)
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2400.0}] \
    {*}$options $::env(IMAGE_PNG)
