source flow/top/load.tcl

read_db $build/3_pdn.odb
source flow/top/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slice clock lead
# the tree will clock each slice earlier than the top's flops by the slice's own tree delay, as
# its view gives it, so the ideal clock at the slice pins is set that much earlier here
set view [open [dict get $slice_libs ss]]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([\d.]+)} $text -> tree_delay]} {
    error "no max_clock_tree_path in [dict get $slice_libs ss]"
}
set_clock_latency -$tree_delay [get_pins */clk]
puts "slice clock pins led by $tree_delay ps"

# bands
# each unit is held to its band while the placer spreads the cells, which otherwise moves part
# of a unit to the other band and joins the halves through the channels. The placer fences
# every cell of a region and keeps all others to the rest of the rows, which is the west
# column, so the cells of no unit follow the band that most of their neighbours have. The
# fences go once the spread is done, because repair buffers join no group.
set block [ord::get_db_block]
set die [$block getDieArea]
set slice_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getBBox
}]
set south_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]

foreach band {north south} {
    set region($band) [odb::dbRegion_create $block $band]
    $region($band) setRegionType INCLUSIVE
    set group($band) [odb::dbGroup_create $region($band) ${band}_units]
}
odb::dbBox_create $region(north) 0 $north_bottom [$die xMax] [$die yMax]
odb::dbBox_create $region(south) 0 0 [$die xMax] $south_top

# the database keeps the escapes of the netlist's names, as in slice\[3\].u_data_port
proc band_of {name} {
    set name [string map {\\ {}} $name]
    foreach band {west north south} {
        foreach expression [set ::${band}_units] {
            if {[regexp $expression $name]} {
                return $band
            }
        }
    }
    return ""
}
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set band [band_of [$inst getName]]
    if {$band eq ""} {
        lappend open $inst
    } elseif {$band ne "west"} {
        set member([$inst getName]) $band
    }
}
for {set pass 0} {$pass < 4 && [llength $open]} {incr pass} {
    set left {}
    foreach inst $open {
        set votes(north) 0
        set votes(south) 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[info exists member($name)]} {
                    incr votes($member($name))
                }
            }
        }
        if {$votes(north) + $votes(south) == 0} {
            lappend left $inst
        } else {
            set member([$inst getName]) [expr {$votes(south) > $votes(north) ? "south" : "north"}]
        }
    }
    set open $left
}
foreach {name band} [array get member] {
    $group($band) addInst [$block findInst $name]
}
puts "cells in the bands: [llength [array names member]], with no banded neighbour: [llength $open]"

# reset pipeline
# each slice's reset passes its own chain of flops from the synchronizer at the west edge, and so
# does the reset of the top's stages beside each slice. The placer leaves the chains beside the
# synchronizer, so their flops are spread evenly along the way from the rst_n pin to each slice's
# rst_n pin, just above the slices, and held there while the cells between them are placed.
# Chains 0 to 7 reset the slices, chains 8 to 15 the top's stages beside slices 0 to 7, chain 16
# the central units of the north band, chain 17 the scheduler in the south band, and chains 18
# and 19 the two uci merges beside their pins in the south band.
set dbu [$block getDefUnits]
set reset_pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set source_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set reset_row [expr {$north_bottom + round($row_height * $dbu)}]
set stages [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_core_reset\.copy\\?\[(\d+)\\?\]\.piped\.chain\\?\[(\d+)\\?\]} [$inst getName] -> copy stage]} {
        dict set stages $copy $stage $inst
    }
}
set slice_count 0
foreach slice_inst [$block getInsts] {
    if {[[$slice_inst getMaster] getName] eq $slice_master} {
        incr slice_count
    }
}
if {[dict size $stages] != 2 * $slice_count + 4} {
    error "expected [expr {2 * $slice_count + 4}] reset chains, found [dict size $stages]"
}
proc place_chain {chain target_x row} {
    upvar source_x source_x reset_flops reset_flops
    set count [dict size $chain]
    dict for {stage inst} $chain {
        set x [expr {round($source_x + ($stage + 1) * double($target_x - $source_x) / $count)}]
        $inst setLocation $x $row
        $inst setPlacementStatus FIRM
        lappend reset_flops $inst
    }
}
set reset_flops {}
foreach slice_inst [$block getInsts] {
    if {[[$slice_inst getMaster] getName] ne $slice_master} continue
    regexp {(\d+)\D*$} [$slice_inst getName] -> copy
    foreach chain [list $copy [expr {$copy + $slice_count}]] row [list $reset_row [expr {$reset_row + round($row_height * $dbu)}]] {
        if {![dict exists $stages $chain]} {
            error "no reset chain $chain for [$slice_inst getName]"
        }
        set pin [[$slice_inst findITerm rst_n] getBBox]
        place_chain [dict get $stages $chain] [expr {([$pin xMin] + [$pin xMax]) / 2}] $row
    }
}

# the central chains end at the middle of the north band, at the middle of the south band, and
# at the two uci merges' valid pins in the south band
set central [expr {2 * $slice_count}]
set south_row [expr {$south_top - 2 * round($row_height * $dbu)}]
place_chain [dict get $stages $central] [expr {[$die xMax] / 2}] [expr {$reset_row + 2 * round($row_height * $dbu)}]
place_chain [dict get $stages [expr {$central + 1}]] [expr {[$die xMax] / 2}] $south_row
foreach merge {0 1} {
    set pin [[lindex [[$block findBTerm "uci_valid\[$merge\]"] getBPins] 0] getBBox]
    place_chain [dict get $stages [expr {$central + 2 + $merge}]] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {$south_row - $merge * round($row_height * $dbu)}]
}
puts "reset chains: [llength $reset_flops] flops spread towards their slices and the middle"

# stage anchors
# the last stage of each slice's buses belongs beside that slice's pins, and the answers of a
# pair of slices are joined between the two, but the placer pulls these registers towards the
# unit that they belong to. They are held in a few rows above their slice, or above the middle
# of their pair, while the rest is placed.
set slice_of [dict create]
foreach slice_inst [$block getInsts] {
    if {[[$slice_inst getMaster] getName] ne $slice_master} continue
    regexp {(\d+)\D*$} [$slice_inst getName] -> index
    dict set slice_of $index $slice_inst
}
proc pin_centre {slice_inst prefix} {
    set sum 0.0
    set count 0
    foreach iterm [$slice_inst getITerms] {
        if {![string match $prefix* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        error "no $prefix pins on [$slice_inst getName]"
    }
    return [expr {$sum / $count}]
}
set anchored 0
set slice_total [dict size $slice_of]
set row_centre [expr {[[$block getCoreArea] xCenter]}]
foreach {pattern group_size prefix pull} $anchor_rules {
    set matches {}
    set top_index 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} continue
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lappend matches [list $index $inst]
        set top_index [expr {max($top_index, $index)}]
    }
    if {![llength $matches]} {
        error "no registers match the anchor $pattern"
    }
    # a rule's registers form one array, whose flattened index gives the group of slices
    set groups [dict create]
    set group_count [expr {$slice_total / $group_size}]
    foreach match $matches {
        lassign $match index inst
        set slice [expr {$group_size * ($index * $group_count / ($top_index + 1))}]
        dict lappend groups $slice $inst
    }
    dict for {slice insts} $groups {
        set last [expr {$slice + $group_size - 1}]
        set centre [expr {([pin_centre [dict get $slice_of $slice] $prefix] + [pin_centre [dict get $slice_of $last] $prefix]) / 2}]
        set centre [expr {$row_centre + $pull * ($centre - $row_centre)}]
        set columns [expr {int(ceil([llength $insts] / double($anchor_rows)))}]
        set step [expr {round($anchor_step * $dbu)}]
        set left [expr {round($centre - $columns * $step / 2.0)}]
        set position 0
        foreach inst $insts {
            set x [expr {$left + ($position / $anchor_rows) * $step}]
            set y [expr {$reset_row + (1 + $position % $anchor_rows) * round($row_height * $dbu)}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend reset_flops $inst
            incr position
            incr anchored
        }
    }
}
puts "stage anchors: $anchored registers held beside their slices"

# global placement
# timing weights the nets, but the placer's own buffering is left out: the buffers that its repair
# passes kept (T43: 388 of them) lay more than 200 um from every pin that they join, most at the
# west edge, and doubled the wire length; repair after placement buffers where the cells stand
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach inst $reset_flops {
    $inst setPlacementStatus PLACED
}
foreach band {north south} {
    odb::dbGroup_destroy $group($band)
    odb::dbRegion_destroy $region($band)
}


# constants
# one tie cell of each kind drives the buffers of every constant port along the row, and repair
# leaves tie nets alone, so each buffer gets a tie cell of its own beside it
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$tie] 0]
}

# spare cells, ahead of the chain, which the clock tree stage stitches
source flow/top/spares.tcl

# ports and electrical repair
# scan_en is held constant by the functional constraints, which hide its fan-out from repair, so
# the case is lifted while its buffer tree is built
estimate_parasitics -placement
buffer_ports

# sign-off wants a buffer at every port that switches, and setup repair takes some of them out
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers kept: $port_buffers"
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legal placement
detailed_placement
estimate_parasitics -placement
set timing [open $build/place_timing.rpt w]
puts $timing "before repair: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
report_checks -path_delay max -path_group clk -group_path_count 400 -format end -digits 1 > $build/place_before_repair.rpt
report_checks -path_delay max -path_group clk -group_path_count 4 -fields {fanout cap} -digits 1 >> $build/place_before_repair.rpt

# setup repair
repair_timing -setup
detailed_placement
check_placement -verbose
write_db $build/4_place.odb
write_def $build/4_place.def

# timing at the slow corner
estimate_parasitics -placement
puts $timing "placed: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
close $timing
report_checks -path_delay max -path_group clk -group_path_count 40 -format end -digits 1 >> $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.rpt
report_design_area >> $build/place_timing.rpt
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt
puts "placed: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"

# congestion at global route
global_route -congestion_report_file $build/place_congestion.rpt -allow_congestion
write_db $build/4_place_routed.odb
