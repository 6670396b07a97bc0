# ============================================================================
# image.tcl    Layout picture from a DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# Supply straps hide the cells at this scale, so a placed picture leaves
# metal out and a routed one leaves out the supply nets alone.
set options {}
set resolution 0.1
if {[info exists ::env(IMAGE_ROUTED)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
    set resolution 0.4
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend options -display_option [list Layers/$layer false]
    }
}

save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
