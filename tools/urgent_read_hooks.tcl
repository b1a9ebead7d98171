# the router's own netlist change: registers, macros and ports of the routed design take the
# signals of the new netlist, and cells that still serve stay
proc take_netlist {netlist} {
    update_netlist $netlist
}

# estimates that follow the extraction rules, as the base was extracted
proc estimate_changed_parasitics {rules} {
    set_extraction_rules_file $rules
    estimate_parasitics -placement
}

# repair of the changed logic alone: no cell moves, clones or rebuilt cones, which would reach
# cells of the base or add to the count; sizes, threshold flavours and pin swaps at high effort
proc size_changed_logic {} {
    set_effort high
    repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_buffering
}

proc buffer_changed_logic {} {
    repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_buffer_removal -skip_remap
}

proc repair_changed_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}

# moves judged by the timer, for cells on late paths; locked cells stay
proc place_changed_logic {} {
    improve_placement -timing_only
}
