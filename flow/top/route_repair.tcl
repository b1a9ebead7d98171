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
    refresh_port_budgets
}

# constant ports
# the shared tie net pulled the constant ports' buffers together at the west end, up to 1.1 mm
# from their ports, and repair leaves port buffers alone. Each buffer and its tie cell move beside
# the port on the routed layout, with every other cell locked, and only their nets are routed again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moves {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} continue
    set tie_net [[$buffer findITerm A] getNet]
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} continue
    lappend moves [list $bterm $buffer $tie $net $tie_net]
}
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach move $moves {
    lassign $move bterm buffer tie net tie_net
    set pin [$bterm getBBox]
    set width [expr {[[$buffer getMaster] getWidth] + [[$tie getMaster] getWidth]}]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    foreach inst [list $buffer $tie] {
        $inst setPlacementStatus PLACED
    }
    $buffer setLocation $x $y
    $tie setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach move $moves {
    foreach net [lrange $move 3 4] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $build/constant_ports_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "constant ports: [llength $moves] buffers moved beside their ports, router violations [drc_count $build/constant_ports_drc.rpt]"

extract route_repair_before
set report [open $build/route_repair.rpt w]
puts $report "routed: [slack_summary]"
foreach scene {ss ff ss_shift ff_shift} {
    puts $report "$scene: [slack_summary $scene]"
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/route_repair_before.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $build/route_repair_before.rpt

# surplus delay cells
# Hold repair at global route gives port paths their delay cells on estimated wires, and on the
# extracted layout some input paths keep more delay than hold asks and miss setup (T49: 207 input
# ports up to 11.7 ps short at SS, each with 52 ps or more of hold slack at FF). On each path short
# of the setup margin the delay cell of most delay goes, if the path's hold slack over every scene
# keeps the hold margin and a reserve for the rerouted wires; all are chosen on one timing.
proc trim_delay_cells {hold_margin setup_margin} {
    set block [ord::get_db_block]
    set chosen {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
        set best ""
        set best_delay 0.0
        foreach pin [[$path_end path] pins] {
            if {![regexp {^(.*)/Y$} [get_full_name $pin] -> name]} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ni $::hold_cells || $name in $chosen} {
                continue
            }
            set input [get_pins $name/A]
            set delay [expr {min([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise],
                                 [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
            if {[get_property $pin slack_min] - $delay >= $hold_margin && $delay > $best_delay} {
                set best $name
                set best_delay $delay
            }
        }
        if {$best ne ""} {
            lappend chosen $best
        }
    }
    if {[llength $chosen]} {
        remove_buffers [get_cells $chosen]
    }
    return [llength $chosen]
}

proc trim_passes {report when} {
    for {set pass 0} {$pass < 3} {incr pass} {
        set trimmed [trim_delay_cells [expr {$::route_hold_margin + $::trim_hold_reserve}] $::trim_setup_margin]
        puts $report "delay cells removed $when the repair, pass $pass: $trimmed"
        if {!$trimmed} {
            break
        }
    }
}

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
    # Delay cells go before the setup repair, and again after the hold repair, which puts some
    # back at input registers' data pins where the ports' paths share them (T52).
    global_route -start_incremental
    trim_passes $report before
    repair_timing -setup -setup_margin $route_setup_margin
    repair_hold $route_hold_margin
    trim_passes $report after
    # the hold buffers' own nets, on extracted wires (T45: a hold buffer drove 29.5 fF of a long
    # wire into job_bus[5].near_claimed, 572 ps of slew at sign-off)
    repair_design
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
