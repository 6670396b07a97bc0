# ============================================================================
# 5_scan_swap.tcl    Flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/floorplan/4_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A scan flop has the pins of its twin plus SE and SI, so odb cannot swap the
# master in place. Each flop is rebuilt under its own name in its own module,
# with every net and module net moved across. SE and SI stay open until the
# chains are stitched after global placement. All connections are read
# before the first edit, because reads between edits were about a thousand
# times slower.
set swaps   {}
set kept    0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop_master $master]} continue
    if {[is_synchronizer $inst]} {
        incr kept
        continue
    }
    if {[$inst isPlaced]} { error "[$inst getName] is placed already: swap before placement" }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { error "scan twin $twin is not in the libraries" }
    set links {}
    foreach iterm [$inst getITerms] {
        lappend links [list [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]]
    }
    lappend swaps [list $inst [$inst getName] [$inst getModule] $twin_master $links]
    dict incr masters $twin
}

foreach swap $swaps {
    lassign $swap inst name module master links
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name 0 $module]
    foreach link $links {
        lassign $link pin net modnet
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: [$master getName] has no pin $pin" }
        if {$net ne "NULL"} { $iterm connect $net }
        if {$modnet ne "NULL"} { $iterm connect $modnet }
    }
}
set swapped [llength $swaps]

puts [format "scan flops     %8d" $swapped]
puts [format "synchronizers  %8d flops kept" $kept]
dict for {name count} $masters { puts [format "  %-24s %8d" $name $count] }

connect_supplies

save_stage $build_dir/scan/5_scan_swap.odb
