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
