source flow/slice/load.tcl

read_db $build/pdn.odb
source flow/slice/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# the first pass holds the band units inside their bands, and the second lets them settle without
# the fences from where the first left them, so that the bands guide rather than fence
global_placement -timing_driven -density $place_density -skip_io
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
global_placement -timing_driven -density $place_density -skip_io -skip_initial_place -incremental

# the legaliser takes the density cap as a hard blockage, which the taps under it break
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# spare cells, ahead of the chain so that their flops join it
source flow/slice/spares.tcl

# scan chain
source flow/slice/scan_stitch.tcl

# ports and electrical repair
# scan_en is held constant by the functional constraints, which hide its fan-out from repair, so
# the case is lifted while its buffer tree is built
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# paths as synthesis left them
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place_before_repair.rpt
report_tns -digits 1 >> $build/place_before_repair.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $build/place_before_repair.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/place_before_repair_paths.rpt

# setup repair under ideal clocks
repair_timing -setup
global_connect

# legal placement
detailed_placement
check_placement -verbose
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place_timing.rpt
report_tns -digits 1 >> $build/place_timing.rpt
report_worst_slack -min -digits 1 >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.rpt
report_design_area >> $build/place_timing.rpt
set slvt 0
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr counted
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set stream [open $build/place_timing.rpt a]
puts $stream [format "cells %d, slvt %d (%.1f%%)" $counted $slvt [expr {100.0 * $slvt / $counted}]]
close $stream
puts "placed: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"

# static drop
# the banks draw the power that the top's budget gives them, not their Liberty's figure, and the
# grid is fed along its M6 straps, which are the slice's supply pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $bank_power_w
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $build/place_ir.rpt w]
foreach {net nominal} [list VDD $supply_volts VSS 0] {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/place_ir_$net.csv
    set worst 0.0
    set where ""
    set stream [open $build/place_ir_$net.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields 5] - $nominal)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 4]
        }
    }
    close $stream
    set share [expr {100 * $worst / $supply_volts}]
    puts $report [format "%s worst drop %.2f mV (%.3f%% of %.2f V, limit %.1f%%: %s) at %s" $net [expr {1000 * $worst}] \
        $share $supply_volts $ir_limit_pct [expr {$share <= $ir_limit_pct ? "met" : "MISSED"}] $where]
}
close $report

# congestion at global route
global_route -verbose -allow_congestion -guide_file $build/place.guide -congestion_report_file $build/place_congestion.rpt
