# ============================================================================
# eco_hooks.tcl    Router edit session of the functional ECO
# ============================================================================

# flow/14_eco.tcl calls these around its netlist edits. The router's edit
# session places the changed cells, routes the changed nets and extracts
# the nets that decide timing; it takes the fillers out on the way.

proc eco_edits_begin {} {
    follow_edits
}

proc eco_edits_end {extraction_rules} {
    set result [follow_edits -detailed \
        -route_args   {-bottom_routing_layer M2 -top_routing_layer M7} \
        -extract_args [list -ext_model_file $extraction_rules]]
    puts "router edit session: $result"
    global_route -end_incremental
}
