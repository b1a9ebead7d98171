source scripts/check_level.tcl
set def [level_input DEF $build/final.def]
set netlist [level_input NETLIST [expr {$level eq "slice" ? "$build/synth.v" : "$build/final.v"}]]
set start_target 52.0
# the frozen outline holds 52.0% of the RTL-freeze netlist; later RTL moves the figure, by
# at most a point
set start_tolerance 1.0

require utilization $def $netlist
read_views
read_def $def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc box_um2 {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}
set core_area [box_um2 [$block getCoreArea]]
set die_area [box_um2 [$block getDieArea]]
if {$core_area <= 0} {
    puts "utilization check: FAIL: $level: no core area in $def"
    exit 1
}

# netlist cells by master, and their area by LEF size
set listed [dict create]
set listed_area 0.0
set listed_cells 0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s+\((\.|\)|$)} $line -> name]} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            puts "utilization check: FAIL: $level: no LEF view of $name in $netlist"
            exit 1
        }
        dict incr listed $name
        set listed_area [expr {$listed_area + [um2 $master]}]
        incr listed_cells
    }
}
close $stream

# layout area by kind, and cells by master without fill and decap
set kinds [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
set placed [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
        lappend macro_boxes [$inst getBBox]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind cells
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + [um2 $master]}]
    dict incr counts $kind
    if {$kind ne "fill"} {
        dict incr placed [$master getName]
    }
}

puts [format "%-28s %10s %12s" item count "area (um2)"]
puts [format "%-28s %10d %12.1f" "netlist cells and macros" $listed_cells $listed_area]
foreach kind {cells taps macros fill} {
    puts [format "%-28s %10d %12.1f" "routed $kind" [dict get $counts $kind] [dict get $kinds $kind]]
}
puts [format "%-28s %10s %12.1f" core "" $core_area]
puts [format "%-28s %10s %12.1f" die "" $die_area]

set failures {}
if {!$listed_cells || ![dict get $counts cells] || [dict get $counts macros] != $macro_count} {
    lappend failures "the netlist or the layout holds no cells, or not $macro_count macros"
}

if {$level eq "slice"} {
    set start [expr {100.0 * $listed_area / $core_area}]
    set used [expr {[dict get $kinds cells] + [dict get $kinds taps] + [dict get $kinds macros]}]
    set final [expr {100.0 * $used / $core_area}]
    set filled [expr {100.0 * ($used + [dict get $kinds fill]) / $core_area}]
    puts [format "starting utilization %.2f%% (target %.1f%% within %.1f)" $start $start_target $start_tolerance]
    puts [format "routed utilization %.2f%% (cells, taps and banks), %.2f%% with fill and decap" $final $filled]
    # a miss with its row in signoff/pending is open, as in the floorplan check
    set pending_file signoff/pending
    if {[info exists ::env(PENDING_FILE)]} {
        set pending_file $::env(PENDING_FILE)
    }
    set pending_row 0
    if {[file exists $pending_file]} {
        set stream [open $pending_file]
        set pending_row [regexp -line {^floorplan_utilization\s} [read $stream]]
        close $stream
    }
    if {abs($start - $start_target) > $start_tolerance} {
        if {$pending_row} {
            puts [format "open: starting utilization %.2f%% is off the target (signoff/pending: floorplan_utilization)" $start]
        } else {
            lappend failures [format "starting utilization %.2f%% is off the target" $start]
        }
    }
    if {$final < $start || $filled > 100.0} {
        lappend failures [format "routed utilization %.2f%% is below the synthesized %.2f%% or the rows hold %.2f%%" $final $start $filled]
    }
    set summary [format "slice: starting %.2f%%, routed %.2f%% of the core" $start $final]
} else {
    # rows outside the slices, which are the only room for the top's own cells
    set row_area 0.0
    set covered 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [box_um2 $box]}]
        foreach macro $macro_boxes {
            set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
            set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
            if {$dx > 0 && $dy > 0} {
                set covered [expr {$covered + double($dx) * $dy / $dbu / $dbu}]
            }
        }
    }
    set free [expr {$row_area - $covered}]
    if {$free <= 0} {
        puts "utilization check: FAIL: top: no row area outside the slices in $def"
        exit 1
    }
    set logic [expr {[dict get $kinds cells] + [dict get $kinds taps]}]
    set rows_used [expr {100.0 * $logic / $free}]
    set rows_filled [expr {100.0 * ($logic + [dict get $kinds fill]) / $free}]
    set die_cells [expr {100.0 * $logic / $die_area}]
    set die_used [expr {100.0 * ($logic + [dict get $kinds macros]) / $die_area}]
    puts [format "%-28s %10s %12.1f" "rows" "" $row_area]
    puts [format "%-28s %10s %12.1f" "rows under the slices" "" $covered]
    puts [format "rows outside the slices: %.2f%% cells and taps, %.2f%% with fill" $rows_used $rows_filled]
    puts [format "die: %.2f%% cells and taps, %.2f%% with the slices" $die_cells $die_used]
    puts "no utilization limit is given for the top, so these figures carry no bar"

    # the layout must hold exactly the netlist's cells, fill aside, for the figures to be the design's
    set differ {}
    foreach name [lsort -unique [concat [dict keys $listed] [dict keys $placed]]] {
        set in_netlist [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}]
        set in_layout [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
        if {$in_netlist != $in_layout} {
            lappend differ "$name $in_netlist/$in_layout"
        }
    }
    if {[llength $differ]} {
        lappend failures "netlist and layout differ in [llength $differ] masters (netlist/layout: [join [lrange $differ 0 4] {, }])"
    }
    # fill closes the rows exactly, so the sum of areas is allowed its rounding
    if {$rows_filled > 100.0 + 1e-6} {
        lappend failures [format "the rows outside the slices hold %.2f%%" $rows_filled]
    }
    set summary [format "top: %.2f%% of the rows outside the slices, %.2f%% of the die in cells and taps" $rows_used $die_cells]
}

if {[llength $failures]} {
    puts "utilization check: FAIL: [join $failures {; }]"
    exit 1
}
puts "utilization check: PASS: $summary"
