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

# mean clock arrival of the registers from the clock port, which the top's flow adds to the
# arrival at each slice's clock pin, because the sign-off reads the top flat and counts the
# slices' registers into the mean that its port budgets start from
set corner [lindex $corners 0]
set found [::clock_arrival::sinks clk]
if {[dict size $found] != 1} {
    error "expected the clock arrivals of one corner, found [dict keys $found]"
}
set arrivals [lindex [dict values $found] 0]
set stream [open $build/uci_slice_$corner.clock w]
puts $stream [format "clk %d %.3f" [dict size $arrivals] [::clock_arrival::mean $arrivals]]
close $stream

write_timing_model -library_name uci_slice_[lindex $corners 0] $build/uci_slice_[lindex $corners 0].lib
if {[lindex $corners 0] eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/uci_slice.lef
}
