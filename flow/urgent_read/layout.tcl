source flow/slice/load_corners.tcl
source flow/slice/report.tcl
source flow/slice/v1_guard.tcl
source $::env(URGENT_NETLIST_HOOK)
source flow/urgent_read/loaded.tcl

set urgent_build $::env(URGENT_BUILD)
read_db $build/finish.odb
set build $urgent_build
set ::clock_tree_built 1
source flow/slice/timing.tcl
source flow/slice/scan_timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set_thread_count $::env(URGENT_THREADS)

# spare flops stay free, so a new flop never takes one's clock leaf or chain place
proc nearest_flop {block x y skip {clock_nets {}}} {
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [$inst getName] in $skip || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[dict size $clock_nets] && ![dict exists $clock_nets [[[$inst findITerm CLK] getNet] getName]]} {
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

# nets that a clock net reaches through buffers and inverters alone, so not through a clock gate
proc ungated_nets {net} {
    set nets [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $nets [$current getName]]} {
            continue
        }
        dict set nets [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# the net at the head of a clock net's buffers and inverters: a port's net or a clock gate's output
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return $net
        }
        set net $input
    }
}

proc pin_list {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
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

# pins of every net before the change
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [pin_list $net]
}

# new netlist
# Both RTLs keep each bank's read term as one net, which the readout's grant gates read, so the
# change keeps those gates and drives the nets with the revision's term.
global_route -start_incremental
take_netlist $::env(URGENT_NETLIST)
set loaded [loaded_drivers $block $status]
puts "urgent read: [llength $loaded] gates of the base drive new cells"

set new_cells {}
set remade {}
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
        lappend remade $name
    }
}
puts "urgent read: [llength $remade] cells made anew under their old names put back in place"
set new_flops [lmap inst $new_cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "urgent read: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# port buffers
# the netlist change hangs new loads straight on an input port's net, so they move behind the
# port's own buffer, as the base's loads are
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![llength [$net getBTerms]]} {
            continue
        }
        foreach other [$net getITerms] {
            set buffer [$other getInst]
            if {[dict exists $status [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
                $iterm disconnect
                $iterm connect [[$buffer findITerm Y] getNet]
                puts "urgent read: [$inst getName] moved behind [$buffer getName] on [[lindex [$net getBTerms] 0] getName]"
                break
            }
        }
    }
}

# placement of the new cells
# each new cell goes to the mean of its nets' centres, bank pins and other new cells included,
# over a few rounds so that chains of new cells settle; legalisation then finds it the nearest
# free sites while every cell of the base stays locked
# A net counts once, whatever its pin count. Counted pin by pin, a wide net of the base that the
# netlist change taps (net1596, 34 loads, in U11) drew its gate to bank 0, away from its chain.
proc net_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                set net_x [expr {$net_x + $x}]
                set net_y [expr {$net_y + $y}]
                incr pins
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                set net_x [expr {$net_x + $x}]
                set net_y [expr {$net_y + $y}]
                incr pins
            }
        }
        if {$pins} {
            set sum_x [expr {$sum_x + $net_x / $pins}]
            set sum_y [expr {$sum_y + $net_y / $pins}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set centre [net_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
        }
    }
}
detailed_placement
check_placement -verbose

# clock leaves
# Each new flop hangs on the leaf of the nearest flop of the base that its own clock reaches
# through buffers alone, so the tree keeps its buffers. The nearest flop may sit behind a clock
# gate, and its leaf would then clock the new flop only while that gate is open.
set new_names [lmap inst $new_flops {$inst getName}]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set clock_pin [$flop findITerm CLK]
    set old [$clock_pin getNet]
    if {$old eq "NULL"} {
        error "urgent read: [$flop getName] has no clock in the netlist change"
    }
    set neighbour [nearest_flop $block $x $y $new_names [ungated_nets [clock_root $old]]]
    if {$neighbour eq ""} {
        error "urgent read: no flop of the base hangs on an ungated leaf of [[clock_root $old] getName]"
    }
    set leaf [[$neighbour findITerm CLK] getNet]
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

# changed nets
# a net is changed when its pins differ from the base's or one of its cells can move
set changed_set [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pin_list $net]} {
        dict set changed_set $name 1
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "PLACED"} {
            dict set changed_set $name 1
            break
        }
    }
}
puts "urgent read: [dict size $changed_set] of [llength [$block getNets]] nets changed"

# timing repair of the new logic
# cells and nets of the base are kept as they are, so only new cells, cells that the netlist
# change made anew under an old name and gates of the base that drive new cells are sized, and
# only changed nets are buffered
foreach name $loaded {
    [$block findInst $name] setPlacementStatus PLACED
}
set base_cells [get_cells [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[dict exists $status $name] && $name ni $remade && $name ni $loaded ? $name : [continue]}
}]]
set kept_nets [lmap net [$block getNets] {expr {[dict exists $changed_set [$net getName]] ? [continue] : $net}}]
set_dont_touch $base_cells
foreach net $kept_nets {
    $net setDoNotTouch 1
}
estimate_changed_parasitics $rc_rules
stage_report urgent_placed

size_changed_logic

# buffers on wide nets alone
# Changed nets of up to URGENT_BUFFERED_FANOUT pins are left to sizing, which holds the cell count
# down. At 8 pins the readout's grant net of 10 pins takes buffers, which it needs since the base
# hangs the grant on the bank wrappers' gates (U28: +9.4 ps at SS, 216 cells changed, where 12
# pins left -42.7 ps at 183 cells).
set buffered_fanout $::env(URGENT_BUFFERED_FANOUT)
set narrow_nets {}
foreach name [dict keys $changed_set] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $buffered_fanout} {
        $net setDoNotTouch 1
        lappend narrow_nets $net
    }
}
buffer_changed_logic
foreach net $narrow_nets {
    $net setDoNotTouch 0
}

# slew margin on the changed nets
# Sign-off read 0.35 ns of slew into the bank pins' gates where the estimate passed them under the
# limit of 0.32 ns, so repair keeps 15 % in hand. It follows the timing-driven buffering, because
# a slew buffer put in first fixed the shape of the read term's tree to the banks before the timer
# saw it (U35: the term reached bank 2 through the buffers placed for banks 0 and 1, -10.2 ps
# routed).
repair_design -slew_margin 15
repair_changed_hold $hold_margin
detailed_placement

# timing-driven moves of the new cells
# The timer moves new cells along the late paths that sizing left. Cells made anew under old
# names and the gates of the base that drive new cells are locked first, so that no cell of the base moves, and the new wires then get another
# round of sizing and hold repair.
foreach name [concat $remade $loaded] {
    [$block findInst $name] setPlacementStatus LOCKED
}
place_changed_logic
size_changed_logic
repair_changed_hold $hold_margin
repair_design -slew_margin 15
detailed_placement
unset_dont_touch $base_cells
foreach net $kept_nets {
    $net setDoNotTouch 0
}
check_placement -verbose
stage_report urgent_repaired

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

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
stage_report urgent_routed

# threshold flavour of the base's gates on late paths
# Sizing reaches only the change's own cells, and a late path through the change can leave the
# rest of its delay in gates of the base (U42: -3.1 ps at the readout's walk registers, with half
# the path in the base's walk logic). Such a gate takes its low-threshold twin, which has the same
# footprint and pins, so that no cell moves and no wire changes. On each path under the margin
# that passes a changed cell, the base gate of most delay is swapped if its hold slack keeps the
# margin and a reserve, and the rounds stop when no such path or gate is left.
proc base_gate_delay {pin previous} {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set before [expr {max([get_property $previous arrival_max_rise], [get_property $previous arrival_max_fall])}]
    return [expr {$arrival - $before}]
}

proc lower_flavour {margin hold_limit changed} {
    set block [ord::get_db_block]
    set swapped {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        # the path lists its pins from the endpoint back
        set pins [lreverse [[$path_end path] pins]]
        set through 0
        set best ""
        set best_delay 0.0
        set previous ""
        foreach pin $pins {
            set name [regsub {/[^/]+$} [get_full_name $pin] ""]
            if {[dict exists $changed $name]} {
                set through 1
            }
            set inst [$block findInst $name]
            if {$previous ne "" && $inst ne "NULL" && [get_property $pin direction] eq "output"} {
                set master [[$inst getMaster] getName]
                set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
                set output [$inst getFirstOutput]
                if {[regexp {_ASAP7_75t_L$} $master] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
                    && $output ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"
                    && $twin ne "NULL" && ![dict exists $changed $name] && $name ni $swapped
                    && [get_property $pin slack_min] >= $hold_limit} {
                    set delay [base_gate_delay $pin $previous]
                    if {$delay > $best_delay} {
                        set best $inst
                        set best_delay $delay
                    }
                }
            }
            set previous $pin
        }
        if {$through && $best ne ""} {
            lappend swapped [$best getName]
            $best swapMaster [[ord::get_db] findMaster [regsub {_L$} [[$best getMaster] getName] _SL]]
        }
    }
    return $swapped
}

set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name] || $name in $remade || $name in $loaded} {
        dict set changed $name 1
    }
}
set flavour_margin 10
set flavour_hold_reserve 10
set lowered {}
for {set round 0} {$round < 20} {incr round} {
    set swapped [lower_flavour $flavour_margin [expr {$hold_margin + $flavour_hold_reserve}] $changed]
    if {![llength $swapped]} {
        break
    }
    lappend lowered {*}$swapped
    read_spef $build/final.spef
    puts "urgent read: round $round lowered the flavour of [llength $swapped] gates of the base, setup [sta::format_time [sta::worst_slack_cmd max] 1]"
}
set stream [open $build/lowered.txt w]
foreach name $lowered {
    puts $stream $name
}
close $stream
puts "urgent read: [llength $lowered] gates of the base lowered in flavour"

# final database, layout and netlist
write_db $build/finish.odb
write_def $build/final.def
write_verilog $build/final.v
stage_report final
