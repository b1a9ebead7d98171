# port reference of the flat sign-off
# The sign-off reads the top flat, so the mean clock arrival that its port budgets start from
# counts the slices' registers, which this flow sees only as timing models. Each slice view
# comes with the count and mean clock arrival of its registers from its clock pin, so the mean
# here adds those to the arrival at each slice's clock pin. The budgets then start from the top's
# register nearest that mean, and the constraints shift their delays by the remaining gap, taken
# at the slow corner for the late delays and at the fast one for the early delays.
proc ::flow_port_reference {clock} {
    set top_arrivals [::clock_arrival::sinks $clock]
    if {![dict size $top_arrivals]} {
        return [list [list -clock $clock] 0.0 0.0]
    }

    # slices' registers
    set slice_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] && [get_property $cell ref_name] eq $::slice_master} {
            lappend slice_pins $pin
        }
    }
    if {[llength $slice_pins] != 8} {
        error "port reference: found [llength $slice_pins] slice clock pins on $clock, expected 8"
    }
    set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set means {}
    dict for {scene pins} $top_arrivals {
        if {![regexp {^(ss|ff)} $scene -> corner]} {
            error "port reference: no slice view for scene $scene"
        }
        set file [file rootname [dict get $::slice_libs $corner]].clock
        set stream [open $file]
        lassign [split [string trim [read $stream]]] view_clock registers inside
        close $stream
        if {$view_clock ne "clk" || ![string is integer -strict $registers] || ![string is double -strict $inside]} {
            error "port reference: cannot read $file"
        }
        set total [tcl::mathop::+ {*}[dict values $pins]]
        set count [dict size $pins]
        foreach pin $slice_pins {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "port reference: no arrival at [get_full_name $pin] in scene $scene"
            }
            set total [expr {$total + $registers * (($early + $late) / 2 - $rise + $inside)}]
            incr count $registers
        }
        dict set means $scene [expr {$total / $count}]
    }

    # nearest register of the top's own, ranked as the sign-off ranks its registers
    set off {}
    dict for {scene pins} $top_arrivals {
        set mean [dict get $means $scene]
        dict for {pin time} $pins { dict lappend off $pin [expr {abs($time - $mean)}] }
    }
    set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set gaps {}
    foreach corner {ss ff} {
        dict set gaps $corner [expr {[dict get $means $corner] - [dict get $top_arrivals $corner $reference]}]
    }
    puts [format "port reference of %s: %s, flat mean %.1f at ss and %.1f at ff, gap %.1f and %.1f" \
        $clock [get_full_name $reference] [dict get $means ss] [dict get $means ff] [dict get $gaps ss] [dict get $gaps ff]]
    return [list [list -clock $clock -reference_pin $reference] [dict get $gaps ss] [dict get $gaps ff]]
}
