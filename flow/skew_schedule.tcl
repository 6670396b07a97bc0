# ============================================================================
# skew_schedule.tcl    Macro clock pin offsets against mean flop arrival
# ============================================================================

# Offsets are in ps against the mean core_clk flop arrival at the slow
# corner. Placed timing with ideal clocks (R5) passed every read data path
# of the data macros by 569 ps at SS, so an early read clock buys no setup
# there, but missed hold at FF by up to 5.3 ps on 34 of their read address
# pins. The data macros therefore read 40 ps early rather than 80: that
# covers the hold, and the four outer macros, about 100 um from the tree's
# early nets, reach it with a short branch.

# group        offset   pins
set skew_schedule {
    data_rclk     -40   {u_bufmgr.u_data_ram*.u_macro/rclk}
    link_rclk       0   {u_bufmgr.u_link_ram.u_macro/rclk}
    stats_wclk      0   {u_stats.u_stats_ram.u_macro/wclk}
    data_wclk       0   {u_bufmgr.u_data_ram*.u_macro/wclk}
}

# Pins in no group, which count with the unscheduled flops
set skew_unscheduled {
    u_bufmgr.u_link_ram.u_macro/wclk
    u_stats.u_stats_ram.u_macro/rclk
}

# A level with other register files gives its own groups in its settings.
if {[info exists level_skew_schedule]} {
    set skew_schedule    $level_skew_schedule
    set skew_unscheduled $level_skew_unscheduled
}

set skew_group_tolerance  15
set skew_offset_limit    120
