source flow/top/load.tcl
source flow/top/reports.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
source flow/top/timing.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}

extract route_repair_before
set report [open $build/route_repair.rpt w]
puts $report "routed: [slack_summary]"
foreach scene {ss ff ss_shift ff_shift} {
    puts $report "$scene: [slack_summary $scene]"
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/route_repair_before.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $build/route_repair_before.rpt

# a layout that misses setup by more than the gate's margin goes on unrepaired, because a round
# against misses of that size adds thousands of cells to routed rows and leaves the route with
# shorts
set routed_worst [worst_slack -max]
if {$routed_worst < -$route_slack_gate} {
    puts $report [format "repair round left out: setup misses by %.1f ps on the routed layout" [expr {-$routed_worst}]]
    close $report
    write_db $build/8_repair.odb
    write_def $build/8_repair.def
} else {
    # repair round on extracted wires
    # only nets whose cells changed lose their wires, and the router then reroutes those
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    repair_hold $route_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/route_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set markers [drc_count $build/route_repair_drc.rpt]
    global_connect
    write_db $build/8_repair.odb
    write_def $build/8_repair.def

    extract route_repair_after
    puts $report "repaired: [slack_summary]"
    foreach scene {ss ff ss_shift ff_shift} {
        puts $report "$scene: [slack_summary $scene]"
    }
    puts $report "router violations: $markers"
    close $report
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/route_repair_after.rpt
    report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $build/route_repair_after.rpt
    if {$markers > 0} {
        error "the repair round leaves $markers router violations, see $build/route_repair_drc.rpt"
    }
}
