# ============================================================================
# mlb_lp.tcl    Floorplan settings of the gated grade, release 1.5
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The chip fixes the outline of releases 1.0 and 1.1, so the die and core
# are given. The starting utilization is what the trial netlist with its
# spare cells fills of that core, and the floorplan check holds the grade
# to it within half a point.
set utilization    0.5266
set aspect         6.0
set core_margin    2.16
set fixed_die      {336.96 56.16}
set fixed_core     {2.646 2.16 334.314 54.0}

# Pins of release 1.1, in its places and order
set release_pins   pins/release_1.1.tcl

# ----------------------------------------------------------------------------
# Columns and macros
# ----------------------------------------------------------------------------

set control_share  1.5
set column_channel 1.08
set row_halo       1.08
set pin_soft_width 2.16
set min_rows_below 14.0

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_distance   25
set m5_pitch       5.4
set m6_pitch       5.4
set m7_pitch       10.8

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# As in the compact derivative: clusters in every column at each height
set spare_rows     3
set spare_heights  {0.17 0.50 0.83}

# The control column is 52 um wide on this outline, and its link and
# statistics macros stand 43 um apart at the north edge, so a band that
# crosses them gets a cluster on each side of the column.
set spare_control_sides {west east}

# The control column is 52 um wide on this outline, so where the link and
# statistics macros both cross a band, its cluster stands beside the link
# macro to keep the corner above that macro within 20 um of a spare.
set spare_control_side west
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
