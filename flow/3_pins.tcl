# ============================================================================
# 3_pins.tcl    Pins by interface and edge
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
load_stage $build_dir/floorplan/2_macros.odb $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set horizontal_layer M4
set vertical_layer   M5
set edge_margin      0.5
set clock_gap        1.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Names of ports that match a pattern, for the pin constraints
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    if {![llength $names]} { error "no port matches $patterns" }
    return $names
}

# Span of a column along the north or south edge, inside a small margin
proc column_span {edge column} {
    format "%s:%.3f-%.3f" $edge [expr {[column_left $column] + $::edge_margin}] [expr {[column_right $column] - $::edge_margin}]
}

# ----------------------------------------------------------------------------
# Mirror intake, south edge
# ----------------------------------------------------------------------------

# Output slice k is built from input slice k-2 (mod 8) by the 16-byte realign,
# so that input slice enters under column k.
for {set column 0} {$column < 8} {incr column} {
    set slice [expr {($column + 6) % 8}]
    set first [expr {64 * $slice}]
    set bits {}
    for {set bit $first} {$bit < $first + 64} {incr bit} { lappend bits "mir_tdata\[$bit\]" }
    for {set bit [expr {8 * $slice}]} {$bit < 8 * $slice + 8} {incr bit} { lappend bits "mir_tkeep\[$bit\]" }
    set_io_pin_constraint -pin_names [port_names $bits] -region [column_span bottom $column]
}
set_io_pin_constraint -pin_names [port_names {mir_tvalid mir_tready mir_tlast mir_tuser[*] core_rst_n}] \
    -region [column_span bottom control]

# ----------------------------------------------------------------------------
# Clocks, middle of the south edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names {core_clk cfg_clk} -group -order \
    -region [format "bottom:%.3f-%.3f" [expr {$die_middle - $clock_gap}] [expr {$die_middle + $clock_gap}]]

# ----------------------------------------------------------------------------
# Loopback stream and slot handshake, north edge
# ----------------------------------------------------------------------------

for {set slice 0} {$slice < 8} {incr slice} {
    set first [expr {64 * $slice}]
    set bits {}
    for {set bit $first} {$bit < $first + 64} {incr bit} { lappend bits "lb_tdata\[$bit\]" }
    for {set bit [expr {8 * $slice}]} {$bit < 8 * $slice + 8} {incr bit} { lappend bits "lb_tkeep\[$bit\]" }
    set_io_pin_constraint -pin_names [port_names $bits] -region [column_span top $slice]
}
set_io_pin_constraint -pin_names [port_names {lb_tvalid lb_tlast lb_tuser[*] lb_slot_req lb_slot_grant lb_fp_demand}] \
    -region [column_span top control]

# ----------------------------------------------------------------------------
# Control, time of day and scan, west edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {axil_* cfg_rst_n}] -region left:*
set_io_pin_constraint -pin_names [port_names {tod_clk tod_rst_n tod_load_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {scan_*}] -region left:*

# A level that keeps the pins of a release places each pin where that
# release has it, from a file written by release_pins.tcl.
if {[info exists release_pins]} {
    source [file join [file dirname [info script]] $release_pins]
} else {
    place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer
}

save_stage $build_dir/floorplan/3_pins.odb
