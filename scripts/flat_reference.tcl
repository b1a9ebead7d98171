source flow/top/load.tcl
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : $build}]
set out_file $out_dir/reference_pins.txt
file delete $out_file
file mkdir $out_dir

# the routed top as its last stage timed it
# The port budgets count from the register nearest the mean clock arrival. In the flat design
# that mean would take in every register of the slices, so the flat session takes the registers
# that the top's own timing chose, with its parasitics and both corners.
read_db $build/9_final.odb
set ::clock_tree_built 1
source flow/top/timing.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef
refresh_port_budgets

set out [open $out_file w]
foreach clock {clk apb_pclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "no reference register for $clock: $words"
    }
    puts $out [list $clock [get_full_name [lindex $words [expr {$at + 1}]]]]
}
close $out
puts "flat reference: [exec cat $out_file]"

# hierarchical slack of each listed endpoint, worst over every path group
# The top's endpoint list names an endpoint under each group in which it is among the worst, so a
# crossing endpoint can stand there with its crossing path alone. The flat query takes the worst
# path of any group, so the comparison takes the same here.
set hier_file [expr {[info exists ::env(FLAT_HIER)] ? $::env(FLAT_HIER) : "$build/hier_endpoints.rpt"}]
if {![file exists $hier_file]} {
    error "missing $hier_file"
}
set worst_file $out_dir/hier_worst.rpt
file delete $worst_file
set handle [open $hier_file]
set out [open $worst_file w]
set seen {}
while {[gets $handle line] >= 0} {
    if {[regexp {^== (\S+) (\S+)$} $line -> check corner]} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set seen {}
        puts $out $line
        continue
    }
    if {[string trim $line] eq ""} continue
    if {![info exists delay] || ![regexp {^(\S+)\s+(-?[\d.]+)$} $line -> endpoint listed]} {
        error "unparsed line in $hier_file: $line"
    }
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    set name [string map {\\ {}} $endpoint]
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet [lindex [split $name /] end]]
    }
    if {![llength $pins]} {
        error "no pin or port $name in the routed top"
    }
    with_output_to_variable text [list report_checks -to $pins -path_delay $delay -scenes $corner \
        -format end -digits 1 -no_line_splits]
    set slacks {}
    foreach row [split $text \n] {
        if {[regexp {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $row -> value]} {
            lappend slacks $value
        }
    }
    if {![llength $slacks]} {
        error "no slack for $name ($check $corner) in: $text"
    }
    puts $out "$endpoint [tcl::mathfunc::min {*}$slacks]"
}
close $handle
close $out
puts "hierarchical endpoints: $worst_file"
