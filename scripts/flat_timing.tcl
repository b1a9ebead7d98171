source flow/top/settings.tcl
set slice_build $::env(SLICE_BUILD)
set slice_netlist $slice_build/final.v
set slice_spef $slice_build/final.spef
set top_netlist $build/final.v
set top_spef $build/final.spef
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : $build}]
set hier_file $out_dir/hier_worst.rpt
set out_file $out_dir/flat_timing.rpt
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $hier_file] {
    if {![file exists $file]} {
        error "missing $file"
    }
}
file delete $out_file
file mkdir $out_dir

# both levels as netlists, each corner with the banks' one view
# This runs in OpenSTA, because the router's timer finds no instance for read_spef -path on the
# slices, whose names hold brackets.
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design $design

# port budgets from the registers that the top's own timing chose (flat_reference.tcl)
set reference_file [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : "$out_dir/reference_pins.txt"}]
if {![file exists $reference_file]} {
    error "missing $reference_file"
}
set references [dict create]
set handle [open $reference_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
        error "unparsed line in $reference_file: $line"
    }
    dict set references {*}$line
}
close $handle
proc flat_reference {clock} {
    if {![dict exists $::references $clock]} {
        error "no reference register for $clock in $::reference_file"
    }
    set pin [get_pins -quiet [dict get $::references $clock]]
    if {![llength $pin]} {
        error "no pin [dict get $::references $clock] in the flat design"
    }
    return [list -clock $clock -reference_pin $pin]
}
set stream [open $func_sdc]
set constraints [read $stream]
close $stream
if {[string first {[at_mean_arrival } $constraints] < 0} {
    error "$func_sdc sets no budget against the mean clock arrival"
}
set flat_sdc $out_dir/flat_func.sdc
set stream [open $flat_sdc w]
puts -nonewline $stream [string map {{[at_mean_arrival } {[flat_reference }} $constraints]
close $stream

set ::clock_tree_built 1
read_spef $top_spef
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set slice_insts [lsort [lmap cell [get_cells -filter "ref_name == $slice_master"] {get_full_name $cell}]]
if {[llength $slice_insts] != 8} {
    error "expected 8 instances of $slice_master in the flat design, found [llength $slice_insts]"
}
foreach inst $slice_insts {
    read_spef -path $inst $slice_spef
}

# hierarchical endpoints, by section
set sections [dict create]
set handle [open $hier_file]
set section ""
while {[gets $handle line] >= 0} {
    if {[regexp {^== (\S+) (\S+)$} $line -> check corner]} {
        set section "$check $corner"
        dict set sections $section {}
        continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^(\S+)\s+(-?[\d.]+)$} $line -> endpoint slack]} {
        error "unparsed line in $hier_file: $line"
    }
    # an endpoint of several path groups is listed once for each, and the comparison takes its
    # worst, as the flat query does
    if {![dict exists $sections $section $endpoint] || $slack < [dict get $sections $section $endpoint]} {
        dict set sections $section $endpoint $slack
    }
}
close $handle
foreach wanted {{setup ss} {hold ss} {setup ff} {hold ff}} {
    if {![dict exists $sections $wanted] || ![dict size [dict get $sections $wanted]]} {
        error "section '$wanted' is missing or empty in $hier_file"
    }
}

# slack of the worst path to an endpoint, or through a slice pin into the slice
proc path_slack {name check corner} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet [lindex [split $name /] end]]
        set role -to
    } elseif {[regexp {^slice\[\d\]\.u_slice/} $name]} {
        set role -through
    } else {
        set role -to
    }
    if {![llength $pins]} {
        error "no pin or port $name in the flat design"
    }
    with_output_to_variable text [list report_checks $role $pins -path_delay $delay -scenes $corner \
        -format end -digits 1 -no_line_splits]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> value]} {
            lappend slacks $value
        }
    }
    if {![llength $slacks]} {
        error "no slack for $name ($check $corner) in: $text"
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    return $slack
}

set out [open $out_file w]
foreach section {{setup ss} {hold ss} {setup ff} {hold ff}} {
    lassign $section check corner
    puts $out "== $check $corner"
    puts $out [format "%-72s %10s %10s %10s" endpoint hierarchical flat difference]
    set worst_gap 0.0
    dict for {endpoint hier} [dict get $sections $section] {
        set flat [path_slack [string map {\\ {}} $endpoint] $check $corner]
        set gap [expr {$flat - $hier}]
        set worst_gap [expr {min($worst_gap, $gap)}]
        puts $out [format "%-72s %10.1f %10.1f %10.1f" $endpoint $hier $flat $gap]
    }
    puts $out [format "worst flat loss: %.1f ps" $worst_gap]
    puts $out ""
}

# whole design, inside the slices too
puts $out "== worst flat"
set worst_flat [dict create]
foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -digits 1 -no_line_splits]
        set slacks {}
        foreach line [split $text \n] {
            if {[regexp {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> value]} {
                lappend slacks $value
            }
        }
        if {![llength $slacks]} {
            error "no worst $check slack at $corner"
        }
        set worst [tcl::mathfunc::min {*}$slacks]
        dict set worst_flat "$check $corner" $worst
        puts $out [format "%s %s %.1f" $corner $check $worst]
    }
}

# worst paths, one to an endpoint, over every path group
set path_count 10
foreach {check corner delay} {setup ss max hold ff min} {
    set paths {}
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $path_count -sort_by_slack] {
        lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $paths]} {
        error "no $check path at $corner"
    }
    puts $out ""
    puts $out "== worst $check paths $corner"
    puts $out [format "%4s %10s  %-64s %s" rank slack startpoint endpoint]
    set rank 0
    foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]] {
        lassign $path slack startpoint endpoint
        puts $out [format "%4d %10.1f  %-64s %s" [incr rank] $slack $startpoint $endpoint]
    }
}
close $out
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $out_dir/flat_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $out_dir/flat_paths.rpt
puts "flat timing: $out_file"

# verdict on the flat design's own slack
set misses {}
dict for {name slack} $worst_flat {
    if {$slack < 0.0} {
        lappend misses "$name [format %.1f $slack] ps"
    }
}
set summary [join [lmap {name slack} $worst_flat {format "%s %.1f" $name $slack}] ", "]
if {[llength $misses]} {
    error "flat timing: FAIL: [join $misses {, }] (worst flat slack: $summary)"
}
puts "flat timing: PASS: worst flat slack $summary ps"
