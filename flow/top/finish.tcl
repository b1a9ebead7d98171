source flow/top/load.tcl
source flow/top/reports.tcl

read_db $build/8_repair.odb
set ::clock_tree_built 1
source flow/top/timing.tcl
set_propagated_clock [all_clocks]
add_shift_mode

# the netlist goes out before the fill, which has no logic
write_verilog $build/final.v

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and the DEF go out before extraction, which drops the router's patches
write_db $build/9_final.odb
write_def $build/final.def

# final timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
refresh_port_budgets
set report [open $build/final_timing.rpt w]
puts $report "final: [slack_summary]"
foreach scene {ss ff ss_shift ff_shift} {
    puts $report "$scene: [slack_summary $scene]"
}
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $build/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
report_clock_skew > $build/final_skew.rpt
report_slice_clocks $build/final_latency.rpt
write_endpoints $build/hier_endpoints.rpt 40
report_design_area >> $build/final_timing.rpt
