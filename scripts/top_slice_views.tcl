source flow/top/settings.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# the placed slice has no clock tree yet, and its clock pin would then carry every flop of the
# slice to the top. The slow session builds a trial tree and saves it for the fast one.
if {$corner eq "ss"} {
    read_db $out/place.odb
} else {
    read_db $out/cts.odb
}

# the top drives the slice's inputs with its own cells, so the port driver of the slice's
# constraints stays out of the model
set source [open constraints/uci_slice_func.sdc]
set sdc [open $out/uci_slice_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_sdc $out/uci_slice_views.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
if {$corner eq "ss"} {
    clock_tree_synthesis
    write_db $out/cts.odb
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# one corner a session, because with both loaded the fast model takes the slow clock-to-output
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/uci_slice.lef
}
write_timing_model -library_name uci_slice_$corner $out/uci_slice_$corner.lib
