# ============================================================================
# gate_slack.tcl    Enable slack of the register-file clock gates
# ============================================================================

set corners [list $::env(GATE_CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

# On the placed database the clocks stay ideal and the wires are estimated
# from placement, as in the placed timing of the flow.
set placed [expr {$::env(GATE_SPEF) eq "placement"}]
read_db $::env(GATE_DB)
if {!$placed} { set ::clock_tree_built 1 }
read_constraints $::env(SDC_FUNC)
source $platform/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $::env(GATE_SPEF)
}

# ----------------------------------------------------------------------------
# Gates that drive a register-file clock pin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set out   [open $::env(GATE_REPORT).part w]
puts $out "corner $::env(GATE_CORNER)"
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$pin eq ""} continue
    set enable [get_pins "[$inst getName]/ENA"]
    set macro  [get_full_name [get_pins $pin]]
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $enable -path_delay $side] 0]
        if {$path eq ""} { error "no $side path to [get_full_name $enable]" }
        set slack($side) [get_property $path slack]
    }
    puts $out [format "gate %s pin %s master %s setup %.1f hold %.1f" \
        [get_full_name [get_cells [$inst getName]]] $macro [[$inst getMaster] getName] $slack(max) $slack(min)]
    set gate_box  [$inst getBBox]
    set pin_box   [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
    set pin_box   [$pin_box getBBox]
    set dbu       [$block getDbUnitsPerMicron]
    set distance  [expr {(abs([$gate_box xCenter] - [$pin_box xCenter]) + abs([$gate_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
    puts [format "placed %-48s at %7.2f %6.2f um, %6.2f um from its pin" [get_full_name [get_cells [$inst getName]]] \
        [expr {[$gate_box xCenter] / double($dbu)}] [expr {[$gate_box yCenter] / double($dbu)}] $distance]
}
puts $out "end"
close $out
file rename -force $::env(GATE_REPORT).part $::env(GATE_REPORT)
