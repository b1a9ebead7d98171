source flow/slice/load.tcl

read_verilog $build/synth.v
link_design $design
source flow/slice/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# frozen outline, with the utilization that this netlist gives on it
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq $bank_master} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    error "expected 8 instances of $bank_master, found [llength $banks]"
}
set site_width 0.054
set row_height 0.27
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || \
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "the core outline $core_width x $core_height um is off the site grid"
}
puts [format "outline: cells %.1f um2, banks %.1f um2, core %.2f x %.2f um (%.1f um2) at %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# bank columns
set bank [lindex $banks 0]
set bank_width [microns [[$bank getMaster] getWidth]]
set bank_height [microns [[$bank getMaster] getHeight]]
set centre_width [expr {$core_width - 4 * $bank_width - 2 * $channel_width}]
set band_height [expr {($core_height - 2 * $bank_height - $bank_row_gap) / 2}]
puts [format "channels %.2f um, centre %.2f um, north and south bands %.2f um" \
    $channel_width $centre_width $band_height]
if {$centre_width < 4 * $halo_x || $band_height < 10 * $row_height} {
    error "the outline leaves no room between the banks"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# banks
# the two rows stand one cell row apart, because a wire to the lowest pin of an upper bank (0.048 um
# above its edge) would otherwise lie within the 0.072 um that M4 keeps from the obstruction of the
# bank below
# the west bank of each pair is mirrored, so that its pins, which lie on the macro's left edge
# in R0, face east into the channel that it shares with the R0 bank
set left $core_margin
set bottom [snap [expr {$core_margin + $band_height}] $row_height]
set columns [list \
    [list $left MY] \
    [list [expr {$left + $bank_width + $channel_width}] R0] \
    [list [expr {$left + 2 * $bank_width + $channel_width + $centre_width}] MY] \
    [list [expr {$left + $core_width - $bank_width}] R0]]
set banks [lmap name [lsort -dictionary [lmap inst $banks {$inst getName}]] {$block findInst $name}]
set index 0
foreach inst $banks {
    lassign [lindex $columns [expr {$index % 4}]] x orientation
    set y [expr {$bottom + ($index < 4 ? $bank_height + $bank_row_gap : 0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "bank [$inst getName] at $x $y $orientation"
    incr index
}

# rows, taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# arbiter area
# the area between the channels holds the arbiter, write queue and read multiplexer, whose
# wires to all eight banks crowd it, so its cell density is capped
set arbiter_box [list \
    [expr {$left + $bank_width}] $bottom \
    [expr {$left + 3 * $bank_width + 2 * $channel_width + $centre_width}] [expr {$bottom + 2 * $bank_height + $bank_row_gap}]]
create_blockage -region $arbiter_box -max_density $arbiter_density

# scan flops
source flow/slice/scan_replace.tcl

# band guides
# these fences hold only for the first pass of global placement, which then goes on without them,
# and the read selection inside the readout stays out of them, with the banks
proc in_units {name units} {
    foreach unit $units {
        if {[string match "$unit.*" $name]} {
            return 1
        }
    }
    return 0
}
proc band_guide {name box units} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[in_units [$inst getName] $units] && ![in_units [$inst getName] $::middle_units]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "guide $name: no cells in $units"
    }
    puts "guide $name: $count cells"
}
set top_edge [expr {$core_margin + $core_height}]
set right_edge [expr {$core_margin + $core_width}]
band_guide north [list $left [expr {$bottom + 2 * $bank_height + $bank_row_gap + $halo_y}] $right_edge $top_edge] $north_units
band_guide south [list $left $core_margin $right_edge [expr {$bottom - $halo_y}]] $south_units

# pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [port_names $north_ports] clk] -region top:*
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:*

# the chain enters at the west end and leaves at the east end, where the next slice's begins
set die_width [expr {$core_width + 2 * $core_margin}]
set_io_pin_constraint -pin_names scan_in -region top:0-[expr {$core_margin + $bank_width}]
set_io_pin_constraint -pin_names scan_out -region top:[expr {$die_width - $core_margin - $bank_width}]-$die_width

# the clock pin stands at the middle of the north edge with free tracks on either side. The top
# reaches each pin on M5 in the gcell at the slice's edge, and a clock leaf beside two data pins
# two tracks away left that gcell over capacity (T37 global route).
set clock_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region top:[expr {$clock_x - 0.05}]-[expr {$clock_x + 0.05}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
    -exclude top:[expr {$clock_x - $clock_clearance}]-[expr {$clock_x - 0.05}] \
    -exclude top:[expr {$clock_x + 0.05}]-[expr {$clock_x + $clock_clearance}]

write_db $build/floorplan.odb
write_def $build/floorplan.def
