set corners [list $::env(SLICE_CORNER)]
source flow/slice/load_corners.tcl

# the model counts the driving cell of the constraints into every arc, so the views are timed
# from a copy of the constraints without set_driving_cell, and the top times its own drivers
# the scan ports keep their arcs, so that the top can time its chain through the slice in shift
set func_sdc $::env(SLICE_VIEW_SDC)
set stream [open $func_sdc]
set constraints [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    error "$func_sdc still sets a driving cell"
}

read_db $build/finish.odb
set ::clock_tree_built 1
source flow/slice/timing.tcl
source flow/slice/scan_timing.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name uci_slice_[lindex $corners 0] $build/uci_slice_[lindex $corners 0].lib
if {[lindex $corners 0] eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/uci_slice.lef
}
