source flow/slice/load_corners.tcl
source flow/slice/report.tcl
source flow/slice/v1_guard.tcl
source $::env(URGENT_NETLIST_HOOK)

set urgent_build $::env(URGENT_BUILD)
read_db $build/finish.odb
set build $urgent_build
set ::clock_tree_built 1
source flow/slice/timing.tcl
source flow/slice/scan_timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc nearest_flop {block x y skip} {
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [$inst getName] in $skip} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc wire_again {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# frozen cells
# the fillers go first, since a locked filler stays; every other cell of the base is locked, so
# that legalisation moves only the new ones
remove_fillers
set status [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# new netlist
global_route -start_incremental
take_netlist $::env(URGENT_NETLIST)
set new_cells {}
set kept_places 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} {
        lappend new_cells $inst
        continue
    }

    # a cell that the netlist change made anew under its old name goes back to its old place,
    # locked where its master is the same
    if {[$inst getPlacementStatus] ne "LOCKED" && [dict get $status $name] eq "PLACED"} {
        lassign [dict get $places $name] master location orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation {*}$location
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus PLACED
        }
        incr kept_places
    }
}
puts "urgent read: $kept_places cells made anew under their old names put back in place"
set new_flops [lmap inst $new_cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "urgent read: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# placement of the new cells
# each starts at the centre of the cells it connects to, kept inside the area of the store's own
# logic beside the banks, and legalisation then finds it free sites there
set area_x {}
set area_y {}
foreach inst [$block getInsts] {
    if {[regexp {^u_store\.(u_bank_[0-9]+\.)?_[0-9]+_$} [$inst getName]] && [dict exists $status [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend area_x $x
        lappend area_y $y
    }
}
if {![llength $area_x]} {
    error "no cell of the store's own logic to place the new cells beside"
}
set area [list [tcl::mathfunc::min {*}$area_x] [tcl::mathfunc::min {*}$area_y] \
    [tcl::mathfunc::max {*}$area_x] [tcl::mathfunc::max {*}$area_y]]
puts "urgent read: store logic area [lmap value $area {expr {$value / 1000.0}}] um"
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $status [$peer getName]] || [[$peer getMaster] isBlock]} {
                continue
            }
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    lassign $area left bottom right top
    set x [expr {$count ? $sum_x / $count : ($left + $right) / 2}]
    set y [expr {$count ? $sum_y / $count : ($bottom + $top) / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
}
detailed_placement

# timing repair of the new logic
# the cells of the base are kept as they are, so only new cells are sized and only nets that
# new cells drive are buffered
set base_cells [get_cells [lmap inst [$block getInsts] {
    expr {[dict exists $status [$inst getName]] ? [$inst getName] : [continue]}
}]]
set_dont_touch $base_cells
estimate_parasitics -placement
repair_design
repair_changed_logic $hold_margin
detailed_placement
unset_dont_touch $base_cells
check_placement -verbose

# clock leaves
# each new flop hangs on the leaf of the nearest flop of the base, so the tree keeps its buffers
set new_names [lmap inst $new_flops {$inst getName}]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set neighbour [nearest_flop $block $x $y $new_names]
    set leaf [[$neighbour findITerm CLK] getNet]
    set clock_pin [$flop findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf
    wire_again $leaf
    if {$old ne "NULL" && $old ne $leaf} {
        wire_again $old
    }
    puts "urgent read: [$flop getName] clocked from [$leaf getName] beside [$neighbour getName]"
}

# scan chain
# a new flop goes into the chain just ahead of the nearest flop of the base, and takes that
# flop's scan enable
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set neighbour [nearest_flop $block $x $y $new_names]
    set link [[$neighbour findITerm SI] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    foreach pin {SI SE} net [list $link $enable] {
        set iterm [$flop findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            wire_again $old
        }
        $iterm connect $net
    }
    [$neighbour findITerm SI] disconnect
    [$neighbour findITerm SI] connect $output
    foreach net [list $link $enable $output] {
        wire_again $net
    }
    puts "urgent read: [$flop getName] stitched ahead of [$neighbour getName]"
}

# routing of the changed nets
global_route -end_incremental
guard_power_vias
detailed_route -output_drc $build/route_drc.rpt -verbose 1
release_power_via_guard

# fill
filler_placement $fill_cells
global_connect

# locks back
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}

# final checks
check_placement -verbose
detailed_route -check_only -output_drc $build/final_drc.rpt

# final database, layout and netlist
write_db $build/finish.odb
write_def $build/final.def
write_verilog $build/final.v

# final timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
stage_report final
