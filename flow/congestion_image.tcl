# ============================================================================
# congestion_image.tcl    Routing congestion map from a DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_thread_count 8
global_route -allow_congestion

# The map is filled only in a session with the GUI, and the picture is drawn
# from its dump, since save_image fails offscreen there.
gui::dump_heatmap Routing $::env(IMAGE_CSV)
