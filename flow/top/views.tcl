source flow/top/settings.tcl
set corner $::env(TOP_CORNER)
set out $::env(TOP_VIEW_DIR)
set_thread_count $threads

# libraries of this corner alone
# with a second corner loaded the model takes the slow clock-to-output at the fast corner, as
# at the slice, so every corner has a session of its own
set libs_by_corner [dict create ss $slow_libs tt $typical_libs ff $fast_libs]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(TOP_VIEW_SLICE_LEF)
foreach lib [dict get $libs_by_corner $corner] {
    read_liberty $lib
}
read_liberty $::env(TOP_VIEW_SLICE_LIB)

# the model would count the port driver into every input arc, and the chip drives the block
# with its own cells, so the views read a copy of the constraints without set_driving_cell
set view_sdc $::env(TOP_VIEW_SDC)
set stream [open $view_sdc]
set constraints [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    error "$view_sdc still sets a driving cell"
}

read_db $build/9_final.odb
source $platform/setRC.tcl

# the port budgets start at the register nearest the mean clock arrival, which the constraints
# find when they are read, so the parasitics go in ahead of them
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# scan ports
# the functional constraints cut the hold of scan_in and scan_out, which only the shift mode
# checks. The model times them as ordinary ports, as the slice's model does, so that the chip
# can time its chain through the block.
unset_path_exceptions -from [get_ports scan_in]
unset_path_exceptions -to [get_ports scan_out]

write_timing_model -library_name uci_top_$corner $out/uci_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/uci_top.lef
}
