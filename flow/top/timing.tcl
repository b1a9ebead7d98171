read_sdc -mode func $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# the platform prices clock wires at 51 ohm/um, about M2's, and the trees run on M4 to M7
set_wire_rc -clock -layer M5

# hold repair with delay cells
# A port path misses hold by about 85 ps at the fast corner, because its budget counts from one
# register's clock arrival with the derates of the whole tree. The platform bars the delay cells
# with every other xp cell, and they are freed for hold repair alone, where they need a third of
# the buffers; elsewhere the repairs would take them as plain buffers.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# port budgets
# the constraints place every port budget at the register nearest the mean clock arrival, which
# they find when they are read. Read before the wires are estimated, they pick a register that
# is nearest only without wire delay (T26 started 52 ps ahead of the sign-off's reference), so
# each stage reads them again once it has parasitics, and the sign-off's register is found.
proc refresh_port_budgets {} {
    read_sdc -mode func $::func_sdc
    set_mode func
    set_propagated_clock [all_clocks]
    if {[info exists ::shift_mode] && $::shift_mode} {
        read_sdc -mode shift $::shift_sdc
        set_mode shift
        set_propagated_clock [all_clocks]
        set_mode func
    }
}

# shift mode
# the scan ports and the lockup latch are timed for hold only while shifting, so the stages
# that repair hold time the shift mode beside the functional one, at both corners
proc add_shift_mode {} {
    set ::shift_mode 1
    read_sdc -mode shift $::shift_sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        define_scene ${corner}_shift -mode shift \
            -liberty [concat [dict get $::corner_libs $corner] [dict get $::slice_libs $corner]]
    }
    set_mode func
}
