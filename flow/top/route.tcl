source flow/top/load.tcl
source flow/top/reports.tcl

read_db $build/6_grt.odb
set ::clock_tree_built 1
source flow/top/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# guides again from the repaired placement, then detailed routing
global_route -allow_congestion -guide_file $build/route.guide

# wider M2 rails
# pdngen takes only the widths of M2's width table (18 and 90 nm), so each rail gets a second
# box. They are added after global routing, which would otherwise count the next track as lost.
set block [ord::get_db_block]
set rails {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M2" || [$sbox getWireShapeType] ne "FOLLOWPIN"} {
                continue
            }
            lappend rails [list $swire [$sbox getTechLayer] [$sbox xMin] [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMax]]
        }
    }
}
set half_width [expr {round($m2_rail_width * [$block getDbUnitsPerMicron] / 2)}]
foreach rail $rails {
    lassign $rail swire layer x1 centre x2
    odb::dbSBox_create $swire $layer $x1 [expr {$centre - $half_width}] $x2 [expr {$centre + $half_width}] FOLLOWPIN
}
puts "M2 rails widened: [llength $rails]"

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [drc_count $build/route_drc.rpt]
puts "router violations: $markers"

# violations left here go to the repair round, whose detailed route must end clean
write_db $build/7_route.odb
write_def $build/7_route.def
