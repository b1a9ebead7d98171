source flow/slice/load_corners.tcl
source flow/slice/report.tcl
source flow/slice/v1_guard.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
source flow/slice/timing.tcl
source flow/slice/scan_timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the V1 blockages of routing go, so that they reach no view
release_power_via_guard

# final checks
check_placement -verbose
detailed_route -check_only -output_drc $build/final_drc.rpt

# final database, layout and netlist
write_db $build/finish.odb
write_def $build/final.def
write_verilog $build/final.v

# final timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
stage_report final
