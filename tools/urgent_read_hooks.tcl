# the router's own netlist change: registers, macros and ports of the routed design take the
# signals of the new netlist, and cells that still serve stay
proc take_netlist {netlist} {
    update_netlist $netlist
}

# repair of the changed logic alone: no cell moves, pin swaps, clones, rebuilt cones or removed
# buffers, which would reach cells of the base. Setup repair stops 40 ps short of the placement
# estimate, because a repair to zero there came out 58 ps positive once routed and extracted, with
# 131 buffers where this took 69 (base of 05:34).
proc repair_changed_logic {hold_margin} {
    repair_timing -setup -setup_margin -40 -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_remap -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
