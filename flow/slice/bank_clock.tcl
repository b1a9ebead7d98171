proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}
proc to_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# tree taps
# every buffer output of the ungated tree is a place where a bank can join, at that buffer's arrival
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] x y
        lappend taps [list $output [to_microns $x] [to_microns $y] [clock_arrival [get_pins [$inst getName]/Y] ss]]
        lappend nets $output
    }
}
if {![llength $taps]} {
    error "the clock tree has no buffers to hang the banks on"
}
puts "bank clock: [llength $taps] taps on the ungated tree"

proc nearest_tap {x y earliest latest} {
    set best {}
    foreach tap $::taps {
        lassign $tap net tap_x tap_y arrival
        if {$arrival < $earliest || $arrival > $latest} {
            continue
        }
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net $arrival]
        }
    }
    return $best
}

# first pass
# each bank gets a buffer of its own in its channel, fed from the nearest tap that is early enough
set aim [expr {[mean_clock_arrival clk ss] - $bank_clock_advance}]
set places {}
foreach bank $banks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "[$bank getName]/clk has no shape"
    }
    set pin_x [to_microns $pin_x]
    set pin_y [to_microns $pin_y]
    set best [nearest_tap $pin_x $pin_y -1e9 $aim]
    if {![llength $best]} {
        error "no tree buffer reaches [$bank getName]/clk before $aim ps"
    }
    $pin connect [lindex $best 1]
    set side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
    insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$bank getName]/clk] \
        -location [list [expr {$pin_x + $side * ($halo_x + 1.0)}] $pin_y] \
        -buffer_name [$bank getName]_clock -net_name [$bank getName]_clock
    dict set places [$bank getName] [list $pin_x $pin_y]
}

# second pass
# the bank's buffer and its wire from the tap add a delay that only timing shows, so each bank
# moves to the nearest tap that, with that delay, lands within the window before the aim
estimate_parasitics -placement
foreach bank $banks {
    set name [$bank getName]
    set buffer [[[[$bank findITerm clk] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tap_arrival [clock_arrival [get_pins [$buffer getName]/A] ss]
    set added [expr {[clock_arrival [get_pins $name/clk] ss] - $tap_arrival}]
    lassign [dict get $places $name] pin_x pin_y
    set best [nearest_tap $pin_x $pin_y [expr {$aim - $added - $bank_clock_window}] [expr {$aim - $added}]]
    if {![llength $best]} {
        set best [nearest_tap $pin_x $pin_y -1e9 [expr {$aim - $added}]]
    }
    # a bank that even the root's net reaches late stays on the earliest tap, a few ps short of
    # the advance, and hold repair takes the rest
    if {![llength $best]} {
        set earliest [lindex [lsort -real -index 3 $::taps] 0 3]
        set best [nearest_tap $pin_x $pin_y -1e9 $earliest]
        puts [format "bank clock %s: no tap early enough, %.1f ps short of the aim" $name [expr {$earliest + $added - $aim}]]
    }
    $input disconnect
    $input connect [lindex $best 1]
    puts [format "bank clock %s: tap %s at %.1f ps, %.1f um away, %.1f ps to the bank" \
        $name [[lindex $best 1] getName] [lindex $best 2] [lindex $best 0] $added]
}

# bank arrivals against the registers
estimate_parasitics -placement
foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    foreach bank $banks {
        set arrival [clock_arrival [get_pins [$bank getName]/clk] $corner]
        puts [format "bank clock %s %s: %.1f ps, %.1f ps ahead of the register mean %.1f ps" \
            [$bank getName] $corner $arrival [expr {$mean - $arrival}] $mean]
    }
}
