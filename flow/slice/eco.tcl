source flow/slice/load_corners.tcl
source flow/slice/report.tcl
source flow/slice/v1_guard.tcl

read_db $build/route.odb
set ::clock_tree_built 1
source flow/slice/timing.tcl
source flow/slice/scan_timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract {name} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}

proc missed {} {
    foreach corner {ss ff} {
        foreach side {max min} {
            if {[corner_slack $corner $side] < 0} {
                return 1
            }
        }
    }
    return 0
}

# routed timing
extract route
stage_report route

# repair round
# new and resized cells get their wires from an incremental global route and a detailed route
# that starts from what is left, with the fillers taken out and laid again around them
set round 0
while {[missed] && $round < $eco_rounds} {
    incr round
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -hold_margin $hold_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    guard_power_vias
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    extract eco
    stage_report eco_$round
}
puts "eco: $round rounds"

check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
