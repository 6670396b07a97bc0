# ============================================================================
# checks.tcl    Constraint, macro and supply checks of a stage
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
load_stage $::env(CHECK_DB) $::env(CHECK_SDC)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every endpoint timed, every register clocked by one clock, no loop
tee -variable setup_report {check_setup -verbose -no_output_delay -multiple_clock -no_clock
                            -unconstrained_endpoints -loops -generated_clocks}
# The clock pins of the spare flops are tied low on purpose; they are
# listed apart, and any other unclocked pin stays a fault.
set spare_clocks [lsearch -all -inline -regexp [split $setup_report "\n"] {^\s*spare_[0-9]+_flop_[0-9]+/CLK\s*$}]
foreach line [split $setup_report "\n"] {
    if {[string trim $line] eq "" || $line in $spare_clocks} continue
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == [llength $spare_clocks]} continue
    lappend faults "constraints: $line"
}
if {[llength $spare_clocks]} { puts "spare flop clock pins tied low: [llength $spare_clocks]" }

# The three resets are asynchronous and carry no input delay by design; any
# other input without one is a fault.
tee -variable input_report {check_setup -verbose -no_input_delay}
foreach line [split $input_report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {input ports missing set_input_delay} $line]} continue
    if {$line ni {core_rst_n cfg_rst_n tod_rst_n}} { lappend faults "constraints: $line" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set die   [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![info exists macro_count]} { set macro_count 10 }
if {[llength $boxes] != $macro_count} { lappend faults "[llength $boxes] macros, not $macro_count" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

if {[catch check_supplies message]} { lappend faults "supplies: $message" }
# Before legalization cells are off the rails, so only the grid itself is
# checked then.
set grid_options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend faults "grid $net: $message" }
}
if {$::env(CHECK_LEGAL) && [catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    error "[llength $faults] faults in [file tail $::env(CHECK_DB)] under [file tail $::env(CHECK_SDC)]"
}
puts "checks passed: [file tail $::env(CHECK_DB)] under [file tail $::env(CHECK_SDC)]"
