# ============================================================================
# mlb_deep.tcl    Floorplan settings of the deep-buffer derivative, release 1.6
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The derivative has an outline of its own, sized from its netlist as
# release 1.0's was: six to one, 52% of the core, 2.16 um north and south,
# and the sides taking what whole sites leave.
set utilization    0.52
set aspect         6.0
set core_margin    2.16

# ----------------------------------------------------------------------------
# Columns and macros
# ----------------------------------------------------------------------------

set control_share  1.5
set column_channel 1.08
set row_halo       1.08
set pin_soft_width 2.16
set min_rows_below 14.0

# Two data macros in each slice column, two link macros and the statistics
# macro in the control column
set macro_count      19
set data_macro_count 16
set link_pin_gap     12.96

# M5 over the first two tracks inside each pin edge, where a via would
# short to the register file's M4 supply stripes
set m5_pin_keepout   0.1

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# The sign-off IR check charges every register file its required power
# on top of its own, which raises the power per area by two thirds over
# release 1.5. In the router's estimate on the trial placement, at TT with
# its default activity, the worst node (at the statistics macro) then
# dropped 1.68% with M6 straps every 5.4 um and 0.98% every 4.32 um, where
# release 1.5's placement dropped 1.01% without the charge. Closer M5
# straps changed nothing there.
set tap_distance   25
set m5_pitch       5.4
set m6_pitch       4.32
set m7_pitch       10.8

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The clusters of release 1.4 at its three heights. Slice columns of 40 um
# leave the column edges 21 um from a cluster in the middle, so every free
# part of a column gets two clusters in each band, beside each macro or in
# each half, and a part under 10 um between two macros gets one.
set spare_rows          3
set spare_heights       {0.17 0.50 0.83}
set spare_part_split    10.0
set spare_band_clusters 18
set spare_tie      TIELOx1_ASAP7_75t_R
set spare_cells {
    NAND2x1_ASAP7_75t_R  nand2  2
    NOR2x1_ASAP7_75t_R   nor2   2
    INVx1_ASAP7_75t_R    inv    2
    BUFx2_ASAP7_75t_R    buf    2
    AOI21x1_ASAP7_75t_R  aoi21  1
    OAI21x1_ASAP7_75t_R  oai21  1
    AO22x1_ASAP7_75t_R   ao22   1
    SDFHx1_ASAP7_75t_R   flop   1
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density  0.62

# ----------------------------------------------------------------------------
# Macro clock schedule
# ----------------------------------------------------------------------------

# The groups of release 1.5, with the data reads of the end slices apart.
# On the trial placement with ideal clocks every read path, select
# included, had 366 ps or more at SS, so an early read clock serves only
# the read address's hold at FF. That was -1.1 ps at worst for slices 1 to
# 6, which keep -40 ps, and 13.5 to 19.3 ps for slices 0 and 7, whose
# macros stand farthest from the tree's early nets. At -20 ps these keep
# 33.5 ps of hold or more, against 38.9 ps for the others at -40 ps, and
# ask 20 ps less of the tree at the strip's ends.

# group           offset   pins
set level_skew_schedule {
    data_rclk        -40   {u_bufmgr.u_data_ram_*[1].u_macro/rclk u_bufmgr.u_data_ram_*[2].u_macro/rclk
                            u_bufmgr.u_data_ram_*[3].u_macro/rclk u_bufmgr.u_data_ram_*[4].u_macro/rclk
                            u_bufmgr.u_data_ram_*[5].u_macro/rclk u_bufmgr.u_data_ram_*[6].u_macro/rclk}
    data_rclk_end    -20   {u_bufmgr.u_data_ram_*[0].u_macro/rclk u_bufmgr.u_data_ram_*[7].u_macro/rclk}
    link_rclk          0   {u_bufmgr.u_link_ram_*.u_macro/rclk}
    stats_wclk         0   {u_stats.u_stats_ram.u_macro/wclk}
    data_wclk          0   {u_bufmgr.u_data_ram_*.u_macro/wclk}
}

# Pins in no group, which count with the unscheduled flops
set level_skew_unscheduled {
    u_bufmgr.u_link_ram_low.u_macro/wclk
    u_bufmgr.u_link_ram_high.u_macro/wclk
    u_stats.u_stats_ram.u_macro/rclk
}
