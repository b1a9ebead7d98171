source flow/top/load.tcl
source flow/top/reports.tcl

read_db $build/4_place.odb
source flow/top/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# trees
# the slices' clock pins are sinks whose own tree delay the views give as clock tree paths, and
# the builder balances them against the top's flops with it
clock_tree_synthesis -max_skew $max_skew
set_propagated_clock [all_clocks]

# apb tree delay
estimate_parasitics -placement
balance_apb_tree

# early clock leaves
balance_clock_leaves

# scan chain
# the chain is stitched once the trees stand, with the flops of each clock leaf kept together,
# so that most links share their whole clock path and need no hold buffers
source flow/top/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# port budgets follow the trees
set ::clock_tree_built 1
source flow/top/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
refresh_port_budgets

set report [open $build/cts_timing.rpt w]
puts $report "after the trees: [slack_summary]"
report_clock_skew > $build/cts_skew.rpt
report_slice_clocks $build/cts_latency.rpt

# repair
# hold waits for global route, because the clock wires' estimate here is some 250 ps short of
# their routed delay, and hold buffers sized on it come out wrong
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts $report "repaired: [slack_summary]"
foreach corner {ss ff} {
    puts $report "$corner: [slack_summary $corner]"
}
close $report
report_clock_skew >> $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $build/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area >> $build/cts_electrical.rpt

write_db $build/5_cts.odb
write_def $build/5_cts.def
