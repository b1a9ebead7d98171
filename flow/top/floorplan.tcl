source flow/top/load.tcl

read_verilog $build/1_synth.v
link_design $design
source flow/top/timing.tcl

set block [ord::get_db_block]

# slices in position order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend slices [list $index [$inst getName]]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_master, found [llength $slices]"
}

# frozen strip outline
# slice origins sit on a 0.432 um step, which both the site and the M5 track pitch divide, so
# the slices' pins land on the top's tracks
set master [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
if {abs($slice_width - $frozen_slice_width) > 1e-6 || abs($slice_height - $frozen_slice_height) > 1e-6} {
    error "the slice view is $slice_width x $slice_height um, not the frozen $frozen_slice_width x $frozen_slice_height um"
}
set channel [expr {$pitch - $slice_width}]
set west [expr {$west_steps * $slice_step}]
set east [expr {$east_steps * $slice_step}]
set south [expr {$south_rows * $row_height}]
set slice_rows [expr {int(ceil($slice_height / $row_height - 1e-6))}]
# the rows stop short of the north and south edges, because the via stacks of an edge rail
# otherwise lie on the M5 pins there
set edge [expr {$edge_rows * $row_height}]
set die_width_sum [expr {ceil(($west + 7 * $pitch + $slice_width + $east) / $site_width - 1e-6) * $site_width}]
set die_height_sum [expr {($south_rows + $slice_rows + $north_rows + 2 * $edge_rows) * $row_height}]
if {abs($die_width_sum - $die_width) > 1e-6 || abs($die_height_sum - $die_height) > 1e-6} {
    error "bands and channels add to $die_width_sum x $die_height_sum um, not the frozen $die_width x $die_height um"
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $edge $die_width [expr {$die_height - $edge}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices
set index 0
foreach name $slices {
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [expr {$west + $index * $pitch}] [expr {$edge + $south}]]
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# rows and taps
# half a channel of halo on each side of a slice leaves the channels without rows, so they carry
# wires only
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$channel / 2}] -halo_width_y $row_height -row_min_width 2.0

# pins
proc bits {port first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
proc span {edge centre width} {
    return "$edge:[expr {$centre - $width / 2}]-[expr {$centre + $width / 2}]"
}
set centre [expr {$die_width / 2}]
# the eight streams' llr pins are interleaved bit by bit, so that each bit of the crossbar's eight
# multiplexers finds its inputs side by side and the crossbar lies along the band as bit slices
set llr_order {}
foreach {port width} {llr_valid 1 llr_ready 1 llr_user 6 llr_last 1 llr_symbol 4 llr_subcarrier 12 llr_data 64} {
    for {set bit 0} {$bit < $width} {incr bit} {
        for {set stream 0} {$stream < 8} {incr stream} {
            lappend llr_order "$port\[[expr {$stream * $width + $bit}]\]"
        }
    }
}
set_io_pin_constraint -pin_names $llr_order -region [span top $centre $llr_span]
set_io_pin_constraint -pin_names $llr_order -group -order
set_io_pin_constraint -pin_names [port_names part1_*] -region [span bottom $centre $part1_span]
for {set index 0} {$index < 8} {incr index} {
    set names [concat [bits dat_valid $index 1] [bits dat_ready $index 1] \
        [bits dat_data [expr {64 * $index}] 64] [bits dat_tag [expr {24 * $index}] 24]]
    set middle [expr {$west + $index * $pitch + $slice_width / 2}]
    set_io_pin_constraint -pin_names $names -region [span bottom $middle [expr {$slice_width - 2 * $dat_inset}]]
}
# each uci stream leaves below the channel between the two middle slices of its group
foreach {stream slice} {0 1 1 5} {
    set names [concat [bits uci_valid $stream 1] [bits uci_ready $stream 1] \
        [bits uci_data [expr {64 * $stream}] 64] [bits uci_tag [expr {28 * $stream}] 28]]
    set middle [expr {$west + $slice * $pitch + $slice_width + $channel / 2}]
    set_io_pin_constraint -pin_names $names -region [span bottom $middle $uci_span]
}
set_io_pin_constraint -pin_names [port_names {apb_* scan_* clk rst_n}] -region left:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# outline report
set report [open $build/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "slice %.3f x %.3f um, pitch %.3f um, channel %.3f um" $slice_width $slice_height $pitch $channel]
puts $report [format "south band %.2f um, north band %.2f um, edge margins %.2f um, west column %.3f um, east margin %.3f um" \
    $south [expr {$north_rows * $row_height + $slice_rows * $row_height - $slice_height}] $edge $west \
    [expr {$die_width - $west - 7 * $pitch - $slice_width}]]
set own_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {![$inst_master isBlock] && [$inst_master getType] ne "CORE_WELLTAP"} {
        set own_area [expr {$own_area + [ord::dbu_to_microns [$inst_master getWidth]] * [ord::dbu_to_microns [$inst_master getHeight]]}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts $report [format "netlist cells %.1f um2 on %.1f um2 of rows outside the slices: %.1f%%" \
    $own_area $row_area [expr {100.0 * $own_area / $row_area}]]
close $report

# scan flops
source flow/top/scan_replace.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
