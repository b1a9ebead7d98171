source [expr {[info exists ::env(SLICE_SETTINGS)] ? $::env(SLICE_SETTINGS) : "flow/slice/settings.tcl"}]
set def [expr {[info exists ::env(SLICE_DEF)] ? $::env(SLICE_DEF) : "$build/place.def"}]
set netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$build/synth.v"}]

# an item that is not met while its row floorplan_NAME stands in signoff/pending is open, not failed
set pending {}
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(floorplan_\S+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $stream
}
set failures 0
set open_items 0
proc result {name ok detail} {
    if {!$ok && "floorplan_$name" in $::pending} {
        puts [format "%-12s %-4s %s (signoff/pending: floorplan_%s)" $name open $detail $name]
        incr ::open_items
        return
    }
    puts [format "%-12s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

foreach file [list $def $netlist] {
    if {![file exists $file]} {
        puts "missing $file"
        exit 1
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $bank_lef
read_def $def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# settings against the targets
result settings [expr {$core_width == 147.42 && $core_height == 133.92 && $arbiter_density <= 60 && $tap_reach <= 30}] \
    "frozen core $core_width x $core_height um, arbiter density $arbiter_density%, tap reach $tap_reach um"
result layers [expr {$top_layer eq "M6" && [lindex [split $signal_layers -] end] eq "M6" && [lindex [split $clock_layers -] end] eq "M6"}] \
    "signals $signal_layers, clocks $clock_layers, top $top_layer"

# starting utilization, from the synthesized netlist
set synth_area 0.0
set synth_cells 0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s+\($} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            result netlist 0 "no LEF view of $master_name"
            continue
        }
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr synth_cells
    }
}
close $stream
set start [expr {100.0 * $synth_area / $core_area}]
# the outline was frozen at 52.0% of the RTL-freeze netlist, and later RTL moves only the
# utilization, which stays within a point of the plan's 52%
result utilization [expr {$synth_cells > 0 && abs($start - 52.0) <= 1.0}] \
    [format "%d instances, %.1f um2 on a core of %.1f um2: %.2f%%" $synth_cells $synth_area $core_area $start]
set ratio [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($ratio - 1.1) <= 0.02}] [format "core %.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $ratio]

# instances
set banks {}
set taps {}
set cells {}
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master getName] eq $bank_master} {
        lappend banks $inst
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
result placement [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] cells and [llength $taps] taps, $unplaced unplaced"

# banks
set bank_area 0.0
set rows [dict create]
set bad_orientation {}
foreach inst $banks {
    lassign [box_of $inst] x0 y0 x1 y1
    set bank_area [expr {$bank_area + ($x1 - $x0) * ($y1 - $y0)}]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend bad_orientation "[$inst getName] $orientation"
    }
    dict lappend rows [format %.3f $y0] [list $x0 $x1 $orientation [$inst getName]]
}
result banks [expr {[llength $banks] == 8}] "[llength $banks] instances of $bank_master"
result orientation [expr {![llength $bad_orientation]}] \
    [expr {[llength $bad_orientation] ? "not R0 or MY: [join $bad_orientation {, }]" : "every bank R0 or MY"}]
set channels {}
set arrangement_faults {}
dict for {y row} $rows {
    set row [lsort -real -index 0 $row]
    if {[llength $row] != 4 || [lmap bank $row {lindex $bank 2}] ne {MY R0 MY R0}} {
        lappend arrangement_faults "row at $y: [lmap bank $row {lindex $bank 2}]"
        continue
    }
    foreach pair {{0 1} {2 3}} {
        lassign $pair west east
        # a mirrored bank has its pins on its east edge, an R0 bank on its west edge
        set from [lindex $row $west 1]
        set to [lindex $row $east 0]
        lappend channels [format "%.3f-%.3f" $from $to]
        if {$to - $from < 14.0 + 2 * $halo_x} {
            lappend arrangement_faults [format "channel %.2f um wide at y %s" [expr {$to - $from}] $y]
        }
    }
}
set channel_set [lsort -unique $channels]
result channels [expr {[dict size $rows] == 2 && [llength $channels] == 4 && [llength $channel_set] == 2 && ![llength $arrangement_faults]}] \
    "[dict size $rows] rows, pin edges facing channels [join $channel_set {, }] [join $arrangement_faults {; }]"

# keep-outs around the banks
set intruders {}
foreach inst [concat $cells $taps] {
    set box [box_of $inst]
    foreach bank $banks {
        lassign [box_of $bank] x0 y0 x1 y1
        set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
        if {[overlap $box $keepout] > 1e-6} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result keepout [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo_x x $halo_y um of a bank [lrange $intruders 0 4]"

# arbiter area density
set west_edge [tcl::mathfunc::min {*}[lmap inst $banks {lindex [box_of $inst] 2}]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $banks {lindex [box_of $inst] 0}]]
set south_edge [tcl::mathfunc::min {*}[lmap inst $banks {lindex [box_of $inst] 1}]]
set north_edge [tcl::mathfunc::max {*}[lmap inst $banks {lindex [box_of $inst] 3}]]
set arbiter_box [list $west_edge $south_edge $east_edge $north_edge]
set free [overlap $arbiter_box $arbiter_box]
foreach inst $banks {
    set free [expr {$free - [overlap [box_of $inst] $arbiter_box]}]
}
set used 0.0
foreach inst [concat $cells $taps] {
    set used [expr {$used + [overlap [box_of $inst] $arbiter_box]}]
}
set density [expr {100.0 * $used / $free}]
result density [expr {$density <= $arbiter_density}] \
    [format "%.1f%% of the free area between the channels (%.1f um2), at most %d%%" $density $free $arbiter_density]

# taps
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set tap_rows [dict create]
foreach tap $taps {
    lassign [box_of $tap] x0 y0 x1 y1
    dict lappend tap_rows [expr {round(($y0 - [um [$core yMin]]) / $row_height)}] [expr {($x0 + $x1) / 2}]
}
dict for {row xs} $tap_rows {
    dict set tap_rows $row [lsort -real $xs]
}
proc nearest_tap {rows x} {
    set best 1e9
    foreach row $rows {
        if {![dict exists $::tap_rows $row]} {
            continue
        }
        set xs [dict get $::tap_rows $row]
        set at [lsearch -real -bisect $xs $x]
        foreach index [list $at [expr {$at + 1}]] {
            if {$index >= 0 && $index < [llength $xs]} {
                set best [expr {min($best, abs([lindex $xs $index] - $x))}]
            }
        }
    }
    return $best
}
set far {}
foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set row [expr {round(($y0 - [um [$core yMin]]) / $row_height)}]
    set x [expr {($x0 + $x1) / 2}]
    # each well of a row is shared with one neighbour row, whose taps serve it too
    set reach [expr {max([nearest_tap [list $row [expr {$row + 1}]] $x], [nearest_tap [list $row [expr {$row - 1}]] $x])}]
    if {$reach > $tap_reach} {
        lappend far [$inst getName]
    }
}
result taps [expr {[llength $taps] > 0 && ![llength $far]}] "[llength $far] cells beyond $tap_reach um of a tap [lrange $far 0 4]"

# pin sides
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set misplaced {}
set high_pins {}
set top_level [[$db getTech] findLayer $top_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend high_pins $name
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side other
    }
    set width [um [$die dx]]
    if {$name eq "scan_in"} {
        set ok [expr {$side eq "north" && $x < $width / 4}]
    } elseif {$name eq "scan_out"} {
        set ok [expr {$side eq "north" && $x > 3 * $width / 4}]
    } elseif {[matches $name $north_ports]} {
        set ok [expr {$side eq "north"}]
    } elseif {[matches $name $south_ports]} {
        set ok [expr {$side eq "south"}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name $side"
    }
}
result pins [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
result pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] ports above $top_layer"

# scan chain
proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]}]
}
# the scan pins behind a net, through buffers and inverters that repair added
proc scan_loads {net pin} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq $pin} {
                    lappend found $iterm
                } elseif {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}
set flops 0
set plain {}
foreach inst $cells {
    if {[is_flop $inst]} {
        incr flops
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
set visited [dict create]
set net [[$block findBTerm scan_in] getNet]
set chain_fault ""
while {1} {
    set loads [scan_loads $net SI]
    if {[llength $loads] == 0} {
        if {![reaches_port $net scan_out]} {
            set chain_fault "the chain stops after [dict size $visited] flops without reaching scan_out"
        }
        break
    }
    if {[llength $loads] > 1} {
        set chain_fault "a chain net branches to [llength $loads] scan inputs"
        break
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $visited [$inst getName]]} {
        set chain_fault "the chain loops at [$inst getName]"
        break
    }
    dict set visited [$inst getName] 1
    set net [[$inst findITerm QN] getNet]
}
result chain [expr {$chain_fault eq "" && [dict size $visited] == $flops && $flops > 0 && ![llength $plain]}] \
    "[dict size $visited] of $flops scan flops on one chain from scan_in to scan_out, [llength $plain] flops without scan [lrange $plain 0 4] $chain_fault"
set enabled [llength [scan_loads [[$block findBTerm scan_en] getNet] SE]]
result scan_enable [expr {$enabled == $flops}] "$enabled of $flops scan enables on scan_en"

puts [format "note: placed utilization %.1f%% (cells, taps and banks over the core)" [expr {100.0 * ($cell_area + $bank_area) / $core_area}]]
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
if {$open_items} {
    puts "floorplan check: all passed but $open_items open in signoff/pending"
} else {
    puts "floorplan check: all passed"
}
