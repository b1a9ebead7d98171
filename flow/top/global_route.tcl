source flow/top/load.tcl
source flow/top/reports.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
source flow/top/timing.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

# slice keep-outs
# the top crosses a slice on M7 alone. The blockage stops short of the north and south edges,
# where the slice's pins lie, so that wires can still reach them from outside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set inset [expr {round($slice_pin_inset * [$block getDefUnits])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    foreach layer $slice_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]
    }
}

# first route
global_route -allow_congestion -verbose -congestion_report_file $build/grt_first_congestion.rpt
estimate_parasitics -global_routing
refresh_port_budgets
set report [open $build/grt_timing.rpt w]
puts $report "first route: [slack_summary]"

# repair on the routed wires
global_route -start_incremental
balance_apb_tree -global_routing
balance_clock_leaves -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# a fresh route of the repaired placement, as detailed routing will take it
# The router writes the markers that earlier routes left into a route's report even when that
# route finds no congestion (T59: one marker of the incremental route, none of the fresh one),
# so they are removed first and the report holds this route's own.
file delete $build/grt_congestion.rpt
set earlier [$block findMarkerCategory "Global route"]
if {$earlier ne "NULL"} {
    odb::dbMarkerCategory_destroy $earlier
}
with_output_to_variable route_log [list global_route -allow_congestion -congestion_report_file $build/grt_congestion.rpt]
puts $route_log
estimate_parasitics -global_routing
refresh_port_budgets
puts $report "repaired: [slack_summary]"
foreach scene {ss ff ss_shift ff_shift} {
    puts $report "$scene: [slack_summary $scene]"
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $build/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grt_electrical.rpt
report_slice_clocks $build/grt_latency.rpt

# gate for detailed routing
# TOP_ROUTE_UNGATED=1 routes a layout for the layout checks while timing or congestion still
# fail the gate; the report says so, and such a layout is no timing result
set overflow [overflow_count $build/grt_congestion.rpt $route_log]
set worst [worst_slack -max]
puts $report "overflowing routing cells: $overflow"
set misses {}
if {$overflow > 0} {
    lappend misses "global route leaves $overflow routing cells over capacity"
}
if {$worst < -$route_slack_gate} {
    lappend misses [format "setup misses by %.1f ps after global route, beyond the %s ps that route repair may take on" [expr {-$worst}] $route_slack_gate]
}
set ungated [expr {[info exists ::env(TOP_ROUTE_UNGATED)] && $::env(TOP_ROUTE_UNGATED) eq "1"}]
foreach miss $misses {
    puts $report "gate [expr {$ungated ? "overridden" : "failed"}]: $miss"
}
close $report
write_db $build/6_grt_try.odb
if {[llength $misses] && !$ungated} {
    error [join $misses "; "]
}
write_db $build/6_grt.odb
write_def $build/6_grt.def
