# ============================================================================
# handoff_lef_readback.tcl    Read the block LEF as the top would
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lef $::env(READBACK_LEF)
read_lef $lef

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster mlb]
if {$master eq "NULL"} { error "$lef holds no macro mlb" }
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "macro mlb  class %s  size %.3f x %.3f um" [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} { error "mlb is of class [$master getType], not BLOCK" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
    set edges {}
    if {[$box xMin] == 0}                { lappend edges west }
    if {[$box xMax] == $::width}         { lappend edges east }
    if {[$box yMin] == 0}                { lappend edges south }
    if {[$box yMax] == $::height}        { lappend edges north }
    if {![llength $edges]} { return inside }
    join $edges -
}

set signal_pins 0
set signal {}
set supply {}
set first_pin {}
set faults {}
foreach mterm [$master getMTerms] {
    set name   [$mterm getName]
    set boxes  [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} { lappend faults "$name has no shape"; continue }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes { dict incr supply "$name [[$box getTechLayer] getName]" }
        continue
    }
    incr signal_pins
    set box [lindex $boxes 0]
    set edge [edge_of $box]
    if {$edge eq "inside"} { lappend faults "$name lies inside the outline" }
    dict incr signal "[[$box getTechLayer] getName] $edge"
    if {![dict exists $first_pin $edge]} { dict set first_pin $edge $name }
}

puts "signal pins $signal_pins"
foreach key [lsort [dict keys $signal]] {
    puts [format "  %-4s %-6s %5d" {*}$key [dict get $signal $key]]
}
puts "supply pins"
foreach key [lsort [dict keys $supply]] {
    puts [format "  %-4s %-4s %5d shapes" {*}$key [dict get $supply $key]]
    if {[lindex $key 1] ne "M7"} { lappend faults "supply pin [lindex $key 0] has shapes on [lindex $key 1]" }
}
foreach net {VDD VSS} {
    if {![llength [dict filter $supply key "$net *"]]} { lappend faults "no supply pin $net" }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend blocked $layer [format "%.3f %.3f %.3f %.3f" \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        lappend faults "obstruction on $layer reaches outside the outline"
    }
}
puts "obstructions"
foreach layer [dict keys $blocked] {
    set rects [dict get $blocked $layer]
    puts [format "  %-6s %5d rects  first %s" $layer [llength $rects] [lindex $rects 0]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} { lappend faults "no obstruction on $layer" }
}

if {[llength $faults]} {
    error "$lef fails its read-back:\n[join $faults \n]"
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# The block is placed in a top of its own, and the first pin of each edge is
# routed to a pin of the top. The origin lies on 0.192 um, a multiple of the
# M4 to M7 pitches, so that the block's pins fall on the top's tracks; off
# that grid the router finds no access to the M4 pins.
set grid   [expr {round(0.192 * $dbu)}]
set margin [expr {104 * $grid}]
set top    [odb::dbBlock_create [odb::dbChip_create [ord::get_db]] mlb_top]
$top setDieArea [odb::Rect "" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set block_inst [odb::dbInst_create $top $master u_mlb]
$block_inst setLocation $margin $margin
$block_inst setPlacementStatus FIRM
dict for {edge name} $first_pin {
    set net [odb::dbNet_create $top $name]
    odb::dbBTerm_create $net $name
    [$block_inst findITerm $name] connect $net
}

source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
global_route
set drc_report $::env(READBACK_DRC)
detailed_route -output_drc $drc_report

foreach net [$top getNets] {
    set routed [expr {[$net getWire] ne "NULL"}]
    puts [format "  %-18s %s" [$net getName] [expr {$routed ? "routed" : "not routed"}]]
    if {!$routed} { lappend faults "[$net getName] is not routed" }
}
if {[file size $drc_report]} { lappend faults "routing to the pins leaves violations, see $drc_report" }
if {[llength $faults]} {
    error "$lef fails its read-back:\n[join $faults \n]"
}
puts "LEF READBACK PASS"
