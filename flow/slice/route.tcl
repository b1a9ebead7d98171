source flow/slice/load_corners.tcl
source flow/slice/report.tcl
source flow/slice/v1_guard.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
source flow/slice/timing.tcl
source flow/slice/scan_timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# it must end without overflow, so congestion is not allowed here
global_route -guide_file $build/route.guide -congestion_report_file $build/route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
stage_report global_route_before_repair
# the scan enable's tree is repaired again on the global routes, with its case lifted as at
# placement, because signoff read 341 ps of slew into one of its buffers (S25)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -guide_file $build/route.guide -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
stage_report global_route

# detailed routing waits for timing to be nearly met
foreach corner {ss ff} {
    foreach side {max min} {
        set slack [corner_slack $corner $side]
        if {$slack < $route_slack_floor} {
            error "$side slack at $corner is $slack ps after global routing, below $route_slack_floor ps"
        }
    }
}

# decap and fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
guard_power_vias
detailed_route -output_drc $build/route_drc.rpt -verbose 1
write_db $build/route.odb
write_def $build/route.def
